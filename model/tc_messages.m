-- ============================================================================
-- tc_messages.m : lookup, fill and replay messages of the texture cache
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WINDOW   : 2;      -- quads in one home's window
  SPAN     : 1;      -- banks that a quad's lines may use
  WAYS     : 2;      -- ways of the single set of each bank
  ENTRIES  : 2;      -- miss queue entries of each bank
  INFLIGHT : 2;      -- responses on their way to one home

  -- Pin the hit lines of every parked quad until it retires, as first
  -- proposed. This deadlocks, and is checked with the constant set to true.
  PIN_ALL  : false;

-- Three lines compete for bank 0's set, so it evicts. Bank 1 holds one
-- line, which gives quads a second line in another bank.
type
  home_t    : scalarset(2);
  line_t    : scalarset(3);
  bank_t    : 0..1;
  way_t     : 0..WAYS-1;
  entry_t   : 0..ENTRIES-1;
  slot_t    : 0..WINDOW-1;
  count_t   : 0..WINDOW;
  flight_t  : 0..INFLIGHT-1;
  queued_t  : 0..INFLIGHT;
  holders_t : 0..2*WINDOW;

  -- Answers kept by the home. WAITING is a PENDING answer that reached the
  -- quad while it was head, and waits for its fill notice. REFUSED is a
  -- NOFILL answer that reached the head. Any other miss is NOFILL, since
  -- the replay does not wait for it.
  status_t : enum { ABSENT, TODO, SENT, HIT, WAITING, NOFILL, REFUSED, STALE,
                    PENDING };

  texel_t : record
    zero : boolean;
    line : line_t;
  end;

  lane_t : record
    status  : status_t;
    line    : line_t;
    entry   : entry_t;
    held    : boolean;
    heldway : way_t;
  end;

  quad_t : record
    lane : array [bank_t] of lane_t;
  end;

  lookup_t : record
    slot  : slot_t;
    bank  : bank_t;
    head  : boolean;
    holds : boolean;
  end;

  response_t : record
    bank    : bank_t;
    slot    : slot_t;
    status  : status_t;
    entry   : entry_t;
    pinway  : way_t;
    noticed : boolean;
  end;

  home_state_t : record
    count   : count_t;
    quad    : array [slot_t] of quad_t;
    inbox   : array [flight_t] of response_t;
    queued  : queued_t;
  end;

  way_state_t : record
    valid   : boolean;
    pending : boolean;
    tag     : line_t;
    entry   : entry_t;
    texel   : texel_t;
  end;

  pin_t : record
    valid : boolean;
    way   : way_t;
  end;

  miss_t : record
    busy : boolean;
    way  : way_t;
  end;

  bank_state_t : record
    way     : array [way_t] of way_state_t;
    victim  : way_t;
    pin     : array [home_t] of pin_t;
    holders : array [way_t] of holders_t;
    refused : array [home_t] of boolean;
    miss    : array [entry_t] of miss_t;
  end;

var
  home : array [home_t] of home_state_t;
  bank : array [bank_t] of bank_state_t;

-- ============================================================================
-- Window
-- ============================================================================

function lane_missing(s : status_t): boolean;
begin
  return s = WAITING | s = NOFILL | s = REFUSED;
end;

-- A quad parks when it or an older quad has a missing line
function head_parked(h : home_t): boolean;
begin
  if home[h].count = 0 then
    return false;
  end;
  for b : bank_t do
    if lane_missing(home[h].quad[0].lane[b].status) then
      return true;
    end;
  end;
  return false;
end;

-- Lines are looked up in window order, and in bank order within a quad
function first_todo(h : home_t; var s : slot_t; var b : bank_t): boolean;
begin
  for i : slot_t do
    if i < home[h].count then
      for j : bank_t do
        if home[h].quad[i].lane[j].status = TODO then
          s := i;
          b := j;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Answers that a replay will discard are kept as STALE: every answered line
-- of the quads behind the first parked quad, and the hit lines of that quad.
-- Only the state space depends on this.
procedure tidy(h : home_t);
var
  parked : boolean;
  own    : boolean;
begin
  parked := false;
  for i : slot_t do
    if i < home[h].count then
      own := false;
      for b : bank_t do
        if lane_missing(home[h].quad[i].lane[b].status) then
          own := true;
        end;
      end;
      for b : bank_t do
        alias lane : home[h].quad[i].lane[b] do
          if (parked & (lane.status = HIT | lane_missing(lane.status))) |
             (own & lane.status = HIT) then
            lane.status := STALE;
            undefine lane.entry;
          end;
        end;
      end;
      parked := parked | own;
    end;
  end;
end;

-- ============================================================================
-- Request network
-- ============================================================================

function room(h : home_t): boolean;
begin
  return home[h].queued < INFLIGHT;
end;

function issuable(h : home_t): boolean;
var
  s : slot_t;
  b : bank_t;
begin
  return !head_parked(h) & first_todo(h, s, b) & room(h);
end;

function next_bank(h : home_t): bank_t;
var
  s : slot_t;
  b : bank_t;
begin
  assert first_todo(h, s, b);
  return b;
end;

-- ============================================================================
-- Bank: one lookup at its compare stage
-- ============================================================================

function pinned(b : bank_t; w : way_t): boolean;
begin
  for h : home_t do
    if bank[b].pin[h].valid & bank[b].pin[h].way = w then
      return true;
    end;
  end;
  return bank[b].holders[w] > 0;
end;

function any_refused(b : bank_t): boolean;
begin
  for h : home_t do
    if bank[b].refused[h] then
      return true;
    end;
  end;
  return false;
end;

procedure bank_lookup(h : home_t; l : lookup_t);
var
  b        : bank_t;
  line     : line_t;
  m        : response_t;
  found    : boolean;
  hitway   : way_t;
  vfound   : boolean;
  victim   : way_t;
  efound   : boolean;
  entry    : entry_t;
  w        : way_t;
  allocate : boolean;
begin
  b := l.bank;
  if b = 0 then
    line := home[h].quad[l.slot].lane[0].line;
  end;
  undefine m;
  m.bank := b;
  m.slot := l.slot;
  m.noticed := false;

  -- Tag compare
  found := false;
  for i : way_t do
    if (bank[b].way[i].valid | bank[b].way[i].pending) &
       (b = 1 | bank[b].way[i].tag = line) then
      assert !found "one line in two ways";
      found := true;
      hitway := i;
    end;
  end;

  if found then
    if bank[b].way[hitway].valid then
      m.status := HIT;
      alias texel : bank[b].way[hitway].texel do
        assert texel.zero | b = 1 | texel.line = line "hit returns another line";
      end;
      if PIN_ALL & !l.holds then
        bank[b].holders[hitway] := bank[b].holders[hitway] + 1;
        m.pinway := hitway;
      end;
    else
      m.status := PENDING;
      m.entry := bank[b].way[hitway].entry;
    end;
    if l.head then
      bank[b].pin[h].valid := true;
      bank[b].pin[h].way := hitway;
      bank[b].refused[h] := false;
    end;
  else
    -- Victim from the round-robin pointer, never pinned or pending
    vfound := false;
    for k : way_t do
      w := (bank[b].victim + k) % WAYS;
      if !vfound & !bank[b].way[w].pending & !pinned(b, w) then
        vfound := true;
        victim := w;
      end;
    end;
    efound := false;
    for e : entry_t do
      if !efound & !bank[b].miss[e].busy then
        efound := true;
        entry := e;
      end;
    end;

    if l.head then
      allocate := vfound & efound;
      bank[b].refused[h] := !allocate;
    else
      allocate := vfound & efound & !any_refused(b);
    end;

    if allocate then
      bank[b].way[victim].valid := false;
      bank[b].way[victim].pending := true;
      if b = 0 then
        bank[b].way[victim].tag := line;
      end;
      bank[b].way[victim].entry := entry;
      undefine bank[b].way[victim].texel;
      bank[b].victim := (victim + 1) % WAYS;
      bank[b].miss[entry].busy := true;
      bank[b].miss[entry].way := victim;
      m.status := PENDING;
      m.entry := entry;
      if l.head then
        bank[b].pin[h].valid := true;
        bank[b].pin[h].way := victim;
      end;
    else
      m.status := NOFILL;
    end;
  end;

  assert home[h].queued < INFLIGHT "too many lookups in flight";
  home[h].inbox[home[h].queued] := m;
  home[h].queued := home[h].queued + 1;
end;

-- Granted: the bank takes the lookup, and its response starts back
procedure issue(h : home_t; s : slot_t; b : bank_t);
var
  l : lookup_t;
begin
  l.slot := s;
  l.bank := b;
  l.head := s = 0;
  l.holds := home[h].quad[s].lane[b].held;
  assert home[h].quad[s].lane[b].status = TODO "lookup not due";
  home[h].quad[s].lane[b].status := SENT;
  bank_lookup(h, l);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for h : home_t do
    undefine home[h];
    home[h].count := 0;
    home[h].queued := 0;
  end;
  for b : bank_t do
    undefine bank[b];
    bank[b].victim := 0;
    for w : way_t do
      bank[b].way[w].valid := false;
      bank[b].way[w].pending := false;
      bank[b].holders[w] := 0;
    end;
    for h : home_t do
      bank[b].pin[h].valid := false;
      bank[b].refused[h] := false;
    end;
    for e : entry_t do
      bank[b].miss[e].busy := false;
    end;
  end;
end;

-- ============================================================================
-- Homes
-- ============================================================================

-- A new quad with a line in bank 0 (shape 0), the line of bank 1 (shape 1),
-- or both (shape 2)
ruleset h : home_t; first : line_t; shape : 0..2 do

  rule "accept"
    home[h].count < WINDOW & (SPAN = 2 | shape = 0)
  ==>
  var
    s : slot_t;
  begin
    s := home[h].count;
    undefine home[h].quad[s];
    for b : bank_t do
      home[h].quad[s].lane[b].status := ABSENT;
      home[h].quad[s].lane[b].held := false;
    end;
    if shape != 1 then
      home[h].quad[s].lane[0].status := TODO;
      home[h].quad[s].lane[0].line := first;
    end;
    if shape != 0 then
      home[h].quad[s].lane[1].status := TODO;
    end;
    home[h].count := home[h].count + 1;
  end;

end;

ruleset h : home_t do

  -- The next lookup in order is presented and granted
  rule "issue"
    issuable(h)
  ==>
  var
    s : slot_t;
    b : bank_t;
  begin
    assert first_todo(h, s, b);
    issue(h, s, b);
  end;

  -- Responses arrive in grant order, a fixed time after the grant
  rule "receive"
    home[h].queued > 0
  ==>
  var
    m : response_t;
  begin
    m := home[h].inbox[0];
    for i : flight_t do
      if i + 1 < home[h].queued then
        home[h].inbox[i] := home[h].inbox[i + 1];
      end;
    end;
    home[h].queued := home[h].queued - 1;
    undefine home[h].inbox[home[h].queued];

    assert m.slot < home[h].count "response for a retired quad";
    alias lane : home[h].quad[m.slot].lane[m.bank] do
      assert lane.status = SENT "response not expected";
      for i : slot_t do
        for j : bank_t do
          if i < home[h].count & (i < m.slot | (i = m.slot & j < m.bank)) then
            assert home[h].quad[i].lane[j].status != SENT &
                   home[h].quad[i].lane[j].status != TODO "response out of order";
          end;
        end;
      end;
      lane.status := m.status;
      if m.status = HIT then
        if PIN_ALL & !lane.held then
          lane.held := true;
          lane.heldway := m.pinway;
        end;
      elsif m.status = PENDING then
        -- The head waits only for notices that follow an answer it got as
        -- head. A notice already on its way behind the answer counts.
        if m.slot = 0 & !m.noticed then
          lane.status := WAITING;
          lane.entry := m.entry;
        else
          lane.status := NOFILL;
        end;
      elsif m.slot = 0 then
        lane.status := REFUSED;
      end;
    end;
    tidy(h);
  end;

  -- The head retires with its texels and releases its pins in every bank.
  -- The release reaches the banks before any later lookup of the home, and
  -- is taken here as immediate.
  rule "retire"
    home[h].count > 0 &
    forall b : bank_t do
      home[h].quad[0].lane[b].status = ABSENT |
      home[h].quad[0].lane[b].status = HIT
    end
  ==>
  begin
    for b : bank_t do
      alias lane : home[h].quad[0].lane[b] do
        if PIN_ALL & lane.held then
          bank[b].holders[lane.heldway] := bank[b].holders[lane.heldway] - 1;
        end;
      end;
      bank[b].pin[h].valid := false;
      undefine bank[b].pin[h].way;
      bank[b].refused[h] := false;
    end;

    for i : flight_t do
      if i < home[h].queued then
        assert home[h].inbox[i].slot != 0 "retired quad still has a lookup in flight";
        home[h].inbox[i].slot := home[h].inbox[i].slot - 1;
      end;
    end;

    -- Shift the window
    for i : slot_t do
      if i + 1 < home[h].count then
        home[h].quad[i] := home[h].quad[i + 1];
      end;
    end;
    home[h].count := home[h].count - 1;
    undefine home[h].quad[home[h].count];
  end;

  -- A parked head replays once every issued lookup has returned, and once
  -- the lines that it waits on have had their notices. A refused line
  -- replays at once.
  rule "replay"
    head_parked(h) & home[h].queued = 0 &
    ((exists b : bank_t do home[h].quad[0].lane[b].status = REFUSED end) |
     (forall b : bank_t do home[h].quad[0].lane[b].status != WAITING end))
  ==>
  begin
    for i : slot_t do
      if i < home[h].count then
        for b : bank_t do
          if home[h].quad[i].lane[b].status != ABSENT then
            home[h].quad[i].lane[b].status := TODO;
            undefine home[h].quad[i].lane[b].entry;
          end;
        end;
      end;
    end;
  end;

end;

-- Two homes present lookups to one bank in the same cycle and g is granted.
-- Either home may win, which includes oldest first. Home h learns of its
-- loss when its next lookup is already loaded. That one is withheld from
-- the banks, so both stay due and go again in order.
ruleset h : home_t; g : home_t do

  rule "collide"
    h != g & issuable(h) & issuable(g) &
    next_bank(h) = next_bank(g)
  ==>
  var
    s : slot_t;
    b : bank_t;
  begin
    assert first_todo(g, s, b);
    issue(g, s, b);
  end;

end;

-- ============================================================================
-- Banks and L2
-- ============================================================================

-- The L2 answers any outstanding read, in any order, with data or an error.
-- The notice reaches every home behind the responses already on their way.
ruleset b : bank_t; e : entry_t; ok : boolean do

  rule "fill"
    bank[b].miss[e].busy
  ==>
  var
    w : way_t;
  begin
    w := bank[b].miss[e].way;
    alias way : bank[b].way[w] do
      assert way.pending & way.entry = e "fill for a way that is not waiting";
      way.valid := true;
      way.pending := false;
      undefine way.entry;
      way.texel.zero := !ok;
      if ok & b = 0 then
        way.texel.line := way.tag;
      end;
    end;
    bank[b].miss[e].busy := false;
    undefine bank[b].miss[e].way;

    for h : home_t do
      for i : flight_t do
        if i < home[h].queued & home[h].inbox[i].bank = b &
           home[h].inbox[i].status = PENDING & home[h].inbox[i].entry = e then
          home[h].inbox[i].noticed := true;
        end;
      end;
      alias lane : home[h].quad[0].lane[b] do
        if home[h].count > 0 & lane.status = WAITING & lane.entry = e then
          lane.status := NOFILL;
          undefine lane.entry;
        end;
      end;
    end;
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one line, one way"
  forall b : bank_t do
    forall i : way_t do
      forall j : way_t do
        i = j |
        !(bank[b].way[i].valid | bank[b].way[i].pending) |
        !(bank[b].way[j].valid | bank[b].way[j].pending) |
        (b = 0 & bank[b].way[i].tag != bank[b].way[j].tag)
      end
    end
  end;

invariant "pending ways and miss entries agree"
  forall b : bank_t do
    forall e : entry_t do
      !bank[b].miss[e].busy |
      (bank[b].way[bank[b].miss[e].way].pending &
       bank[b].way[bank[b].miss[e].way].entry = e)
    end
  end;

invariant "a pin belongs to its home's head"
  forall b : bank_t do
    forall h : home_t do
      !bank[b].pin[h].valid |
      (home[h].count > 0 &
       home[h].quad[0].lane[b].status != ABSENT &
       (bank[b].way[bank[b].pin[h].way].valid |
        bank[b].way[bank[b].pin[h].way].pending) &
       (b = 1 |
        bank[b].way[bank[b].pin[h].way].tag = home[h].quad[0].lane[b].line))
    end
  end;

liveness "every accepted quad retires"
  forall h : home_t do home[h].count = 0 end;
