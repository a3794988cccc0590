-- ============================================================================
-- tc_bank_pipeline.m : one bank, cycle by cycle, as tc_bank implements it
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- One set of two ways for three lines, one home and two miss entries.
-- Every register of the bank that the set touches is here, named as in the
-- RTL. The set index compares of the RTL are always equal at this size.
const
  HOMES       : 1;
  WAYS        : 2;
  ENTRIES     : 2;
  BEAT_LIMIT  : 4;   -- cycles a fill beat may wait for an empty B2
  TAG_LIMIT   : 4;   -- cycles a tag write may wait for an empty B0
  OFFER_LIMIT : 4;   -- cycles a written tag's miss may wait to be shown

type
  home_t    : scalarset(HOMES);
  line_t    : scalarset(3);
  way_t     : 0..WAYS-1;
  entry_t   : 0..ENTRIES-1;
  pointer_t : 0..2*ENTRIES-1;    -- ENTRY_BITS+1 bits
  half_t    : 0..1;              -- fill beat 0 (rows 0, 1) or 1 (rows 2, 3)
  wait_t    : 0..8;

  status_t : enum { HIT, PENDING, NOFILL };

  -- Contents of one half of a line in the data SRAMs: another line's, this
  -- line's data or zeros while its fill is written, and GOOD once the line
  -- is valid, after the two halves have been checked to agree
  data_t : enum { STALE, DATA, ZERO, GOOD };

  -- L2 progress of one read, as the AXI4 master passes it on. An error on
  -- beat 1 sends a zero beat 0 again before the zero beat 1.
  read_t : enum { IDLE, ASKED, SECOND_DATA, SECOND_ZERO, REDO_FIRST };

  lookup_t : record
    valid : boolean;
    line  : line_t;
    head  : boolean;
    home  : home_t;          -- defined for head lookups only
  end;

  entry_state_t : record
    busy : boolean;
    line : line_t;
    way  : way_t;
    seen : array [half_t] of boolean;
  end;

  pin_state_t : record
    valid : boolean;
    way   : way_t;
    line  : line_t;          -- line pinned, for the check only
  end;

  beat_t : record
    valid : boolean;
    entry : entry_t;
    index : half_t;
    line  : line_t;          -- data of this line, or zeros
    zero  : boolean;
  end;

var
  -- Pipeline
  b0, b1, b2       : lookup_t;

  -- Tag SRAM, its output, and the capture at its pins
  tag_mem          : array [way_t] of line_t;
  tag_rdata        : array [way_t] of line_t;
  tag_word         : array [way_t] of line_t;

  -- Line state (tc_bank_state) and its B1 read
  line_valid       : array [way_t] of boolean;
  victim_pointer   : way_t;
  lookup_valid     : array [way_t] of boolean;
  lookup_pointer   : way_t;

  -- Allocation bypass (tc_alloc_bypass), compared at B1
  line_match       : array [entry_t] of boolean;
  set_match        : array [entry_t] of boolean;

  -- Pins and refused marks (tc_bank_pins)
  pin              : array [home_t] of pin_state_t;
  refused          : array [home_t] of boolean;
  pin_in_set       : array [home_t] of boolean;
  release_homes    : array [home_t] of boolean;

  -- Miss queue (tc_miss_queue)
  entry            : array [entry_t] of entry_state_t;
  order            : array [entry_t] of entry_t;
  allocate_pointer : pointer_t;
  tag_pointer      : pointer_t;
  offer_pointer    : pointer_t;
  miss_valid       : boolean;
  miss_entry       : entry_t;
  ack_captured     : boolean;

  -- Fill register (tc_bank_fill) and hold
  beat             : beat_t;
  fill_ready       : boolean;
  bank_hold        : boolean;

  -- Data SRAMs, by way and half
  data             : array [way_t] of array [half_t] of data_t;

  -- Hub and L2
  outstanding      : array [entry_t] of read_t;
  ack_next         : boolean;

  -- Check state: the line each way was last allocated to, the line of each
  -- home's head, and wait counters
  owner            : array [way_t] of line_t;
  head_line        : array [home_t] of line_t;
  beat_wait        : wait_t;
  tag_wait         : wait_t;
  offer_wait       : wait_t;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_lookup(var l : lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure copy_line(var dst : line_t; src : line_t);
begin
  if isundefined(src) then
    undefine dst;
  else
    dst := src;
  end;
end;

function wrap(p : 0..8): pointer_t;
begin
  return p % (2 * ENTRIES);
end;

-- A way holds a line that is valid, or allocated and waiting for its fill
function way_live(w : way_t): boolean;
begin
  if line_valid[w] then
    return true;
  end;
  for e : entry_t do
    if entry[e].busy & entry[e].way = w then
      return true;
    end;
  end;
  return false;
end;

function head_in_pipe(h : home_t): boolean;
begin
  return (b0.valid & b0.head & b0.home = h) |
         (b1.valid & b1.head & b1.home = h) |
         (b2.valid & b2.head & b2.home = h);
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(bank_valid : boolean; bank_line : line_t; bank_head : boolean;
                bank_home : home_t;
                release : boolean; release_home : home_t;
                take : boolean;
                fill_valid : boolean; fill_entry : entry_t; outcome : 0..2);
var
  -- B2 compare
  line_hit         : boolean;
  hit_way          : way_t;
  line_pending     : boolean;
  pending_entry    : entry_t;
  pending_way      : way_t;
  pending_ways     : array [way_t] of boolean;
  pinned_ways      : array [way_t] of boolean;
  candidate        : array [way_t] of boolean;
  any_refused      : boolean;
  victim_found     : boolean;
  victim_way       : way_t;
  free_any         : boolean;
  free_entry       : entry_t;
  allocate_allowed : boolean;
  lookup_miss      : boolean;
  allocate         : boolean;
  refused_now      : boolean;
  head_lookup      : boolean;
  pin_write        : boolean;
  pin_way          : way_t;
  status           : status_t;
  status_entry     : entry_t;
  matches          : 0..ENTRIES;
  w                : way_t;

  -- Fill slot and miss queue
  fill_slot        : boolean;
  beat_written     : boolean;
  line_filled      : boolean;
  filled_way       : way_t;
  tag_pending      : boolean;
  tag_write        : boolean;
  tag_entry        : entry_t;
  tag_pointer_next : pointer_t;
  tag_backlog      : pointer_t;
  offer_ready      : boolean;
  offer_load       : boolean;
  miss_taken       : boolean;
  beat_kept        : boolean;
  slot_coming      : boolean;
  hold_for_fill    : boolean;
  hold_for_tag     : boolean;

  -- Next register values that are read before they are written
  next_valid       : array [way_t] of boolean;
  next_pointer     : way_t;
  next_line_match  : array [entry_t] of boolean;
  next_set_match   : array [entry_t] of boolean;
  next_pin_in_set  : array [home_t] of boolean;
  fill_line        : line_t;
  fill_zero        : boolean;
  fill_index       : half_t;
begin
  -- --------------------------------------------------------------------------
  -- B2: compare and decide
  -- --------------------------------------------------------------------------

  line_hit := false;
  hit_way := 0;
  line_pending := false;
  pending_entry := 0;
  pending_way := 0;
  matches := 0;
  if b2.valid then
    for i : way_t do
      if lookup_valid[i] & tag_word[i] = b2.line then
        if !line_hit then
          hit_way := i;
        end;
        line_hit := true;
      end;
    end;
    for e : entry_t do
      if line_match[e] then
        matches := matches + 1;
        line_pending := true;
        pending_entry := e;
        -- The RTL reads a freed entry's old way here, which a hit then masks
        if entry[e].busy then
          pending_way := entry[e].way;
        end;
      end;
    end;
    assert matches <= 1 "a line matches two miss entries";
  end;
  -- With two ways the RTL's encoder gives the upper way when both match
  if b2.valid & line_hit & lookup_valid[1] & tag_word[1] = b2.line then
    hit_way := 1;
  end;

  for i : way_t do
    pending_ways[i] := false;
    pinned_ways[i] := false;
  end;
  if b2.valid then
    for e : entry_t do
      if set_match[e] then
        pending_ways[entry[e].way] := true;
      end;
    end;
    for h : home_t do
      if pin_in_set[h] then
        pinned_ways[pin[h].way] := true;
      end;
    end;
  end;
  any_refused := false;
  for h : home_t do
    any_refused := any_refused | refused[h];
  end;

  victim_found := false;
  victim_way := 0;
  if b2.valid then
    victim_way := lookup_pointer;
    for i : way_t do
      candidate[i] := !(pending_ways[i] | pinned_ways[i]);
      victim_found := victim_found | candidate[i];
    end;
    for step := WAYS - 1 to 0 by -1 do
      w := (lookup_pointer + step) % WAYS;
      if candidate[w] then
        victim_way := w;
      end;
    end;
  end;

  free_any := false;
  free_entry := 0;
  for e := ENTRIES - 1 to 0 by -1 do
    if !entry[e].busy then
      free_any := true;
      free_entry := e;
    end;
  end;

  allocate_allowed := victim_found & free_any & (b2.valid & b2.head | !any_refused);
  lookup_miss := b2.valid & !line_hit & !line_pending;
  allocate := lookup_miss & allocate_allowed;
  refused_now := lookup_miss & !allocate_allowed;
  head_lookup := b2.valid & b2.head;
  pin_write := head_lookup & !refused_now;

  if line_hit then
    status := HIT;
    pin_way := hit_way;
  elsif line_pending then
    status := PENDING;
    status_entry := pending_entry;
    pin_way := pending_way;
  elsif allocate_allowed then
    status := PENDING;
    status_entry := free_entry;
    pin_way := victim_way;
  else
    status := NOFILL;
    pin_way := victim_way;
  end;

  -- Checks at the commit point
  if b2.valid & status = HIT then
    assert owner[hit_way] = b2.line "hit on a way that holds another line";
    assert data[hit_way][0] = GOOD & data[hit_way][1] = GOOD "hit returns stale data";
  end;
  -- Responses and fill notices leave B2 and B2's empty slots on one shift
  -- register (B3, B4, B5), so a PENDING response leaves before its line's
  -- notice exactly when its entry is still waiting here.
  if b2.valid & status = PENDING & !allocate then
    assert entry[status_entry].busy "PENDING response after its line's notice";
    assert entry[status_entry].line = b2.line "PENDING response names another line";
  end;
  if allocate then
    for i : way_t do
      assert !(way_live(i) & owner[i] = b2.line) "one line in two ways";
    end;
    assert !(exists h : home_t do
      pin[h].valid & pin[h].way = victim_way end) "victim is pinned";
    for e : entry_t do
      assert !(entry[e].busy & entry[e].way = victim_way) "victim is pending";
    end;
  end;

  -- --------------------------------------------------------------------------
  -- Fill slot, tag port and miss queue
  -- --------------------------------------------------------------------------

  fill_slot := !b2.valid & beat.valid;
  beat_written := fill_slot & entry[beat.entry].busy;
  line_filled := beat_written & entry[beat.entry].seen[1 - beat.index];
  if beat_written then
    filled_way := entry[beat.entry].way;
  end;

  tag_pending := tag_pointer != allocate_pointer;
  tag_write := !b0.valid & tag_pending;
  if tag_pending then
    tag_entry := order[tag_pointer % ENTRIES];
  end;
  tag_pointer_next := wrap(tag_pointer + (tag_write ? 1 : 0));
  tag_backlog := wrap(allocate_pointer + 2 * ENTRIES - tag_pointer_next);

  miss_taken := ack_captured & miss_valid;
  offer_ready := offer_pointer != tag_pointer;
  offer_load := offer_ready & (!miss_valid | miss_taken);

  beat_kept := beat.valid & !fill_slot;
  assert !(fill_valid & beat_kept) "fill beat overwrites a waiting beat";

  slot_coming := !b0.valid | !b1.valid | bank_hold;
  hold_for_fill := beat_kept & !slot_coming;
  if allocate then
    hold_for_tag := tag_backlog >= (bank_hold ? 1 : 0);
  else
    hold_for_tag := tag_backlog > (bank_hold ? 1 : 0);
  end;

  if line_filled then
    assert !isundefined(tag_mem[filled_way]) &
           tag_mem[filled_way] = entry[beat.entry].line "line made valid under an old tag";
  end;

  -- --------------------------------------------------------------------------
  -- B1 reads for the next B2, with this edge's updates merged in
  -- --------------------------------------------------------------------------

  for i : way_t do
    next_valid[i] := line_valid[i];
  end;
  if allocate then
    next_valid[victim_way] := false;
  end;
  if line_filled then
    next_valid[filled_way] := true;
  end;
  next_pointer := allocate ? (victim_way + 1) % WAYS : victim_pointer;

  for e : entry_t do
    if allocate & free_entry = e then
      next_line_match[e] := b1.valid & b1.line = b2.line;
      next_set_match[e] := true;
    else
      next_line_match[e] := b1.valid & entry[e].busy & entry[e].line = b1.line;
      next_set_match[e] := entry[e].busy & !(line_filled & beat.entry = e);
    end;
  end;

  for h : home_t do
    if pin_write & b2.home = h then
      next_pin_in_set[h] := true;
    elsif release_homes[h] then
      next_pin_in_set[h] := false;
    else
      next_pin_in_set[h] := pin[h].valid;
    end;
  end;

  -- ==========================================================================
  -- Clock edge
  -- ==========================================================================

  -- Data SRAMs. Either beat in error makes the whole line zero.
  if beat_written then
    if beat.line = owner[filled_way] then
      data[filled_way][beat.index] := beat.zero ? ZERO : DATA;
    else
      data[filled_way][beat.index] := STALE;
    end;
    if line_filled then
      assert (data[filled_way][0] = DATA & data[filled_way][1] = DATA) |
             (data[filled_way][0] = ZERO & data[filled_way][1] = ZERO) "filled line is stale or mixed";
      data[filled_way][0] := GOOD;
      data[filled_way][1] := GOOD;
    end;
  end;

  -- Tag SRAM: a read for B0, or a write in a cycle with B0 empty
  for i : way_t do
    copy_line(tag_word[i], tag_rdata[i]);
  end;
  if b0.valid then
    for i : way_t do
      copy_line(tag_rdata[i], tag_mem[i]);
    end;
  end;
  if tag_write then
    tag_mem[entry[tag_entry].way] := entry[tag_entry].line;
  end;

  -- Line state, and its read for the next B2
  for i : way_t do
    lookup_valid[i] := next_valid[i];
    line_valid[i] := next_valid[i];
  end;
  lookup_pointer := next_pointer;
  victim_pointer := next_pointer;
  for e : entry_t do
    line_match[e] := next_line_match[e];
    set_match[e] := next_set_match[e];
  end;

  -- Pins and refused marks
  for h : home_t do
    pin_in_set[h] := next_pin_in_set[h];
    if pin_write & b2.home = h then
      pin[h].valid := true;
      pin[h].way := pin_way;
      pin[h].line := b2.line;
    elsif release_homes[h] then
      pin[h].valid := false;
      undefine pin[h].way;
      undefine pin[h].line;
    end;
    if head_lookup & b2.home = h then
      refused[h] := refused_now;
    elsif release_homes[h] then
      refused[h] := false;
    end;
    release_homes[h] := release & release_home = h;
  end;

  -- Miss entries
  if allocate then
    owner[victim_way] := b2.line;
    data[victim_way][0] := STALE;
    data[victim_way][1] := STALE;
    order[allocate_pointer % ENTRIES] := free_entry;
    entry[free_entry].busy := true;
    entry[free_entry].line := b2.line;
    entry[free_entry].way := victim_way;
    entry[free_entry].seen[0] := false;
    entry[free_entry].seen[1] := false;
  end;
  if beat_written & !(allocate & free_entry = beat.entry) then
    entry[beat.entry].seen[beat.index] := true;
    if line_filled then
      undefine entry[beat.entry];
      entry[beat.entry].busy := false;
    end;
  end;

  -- Allocation order, tag writes and miss requests
  if offer_load then
    miss_entry := order[offer_pointer % ENTRIES];
  elsif miss_taken then
    undefine miss_entry;
  end;
  miss_valid := offer_load | (miss_valid & !miss_taken);
  offer_pointer := wrap(offer_pointer + (offer_load ? 1 : 0));
  allocate_pointer := wrap(allocate_pointer + (allocate ? 1 : 0));
  tag_pointer := tag_pointer_next;
  ack_captured := ack_next;

  -- Fill register
  if fill_valid then
    beat.valid := true;
    beat.entry := fill_entry;
    -- Next beat of this read, with the outcome chosen at its first beat
    switch outstanding[fill_entry]
      case ASKED:
        fill_index := 0;
        fill_zero := outcome = 1;
        outstanding[fill_entry] := outcome = 0 ? SECOND_DATA :
                                   (outcome = 1 ? SECOND_ZERO : REDO_FIRST);
      case REDO_FIRST:
        fill_index := 0;
        fill_zero := true;
        outstanding[fill_entry] := SECOND_ZERO;
      case SECOND_DATA:
        fill_index := 1;
        fill_zero := false;
        outstanding[fill_entry] := IDLE;
      case SECOND_ZERO:
        fill_index := 1;
        fill_zero := true;
        outstanding[fill_entry] := IDLE;
    else
      error "fill beat for a read that was not asked";
    end;
    beat.index := fill_index;
    beat.zero := fill_zero;
    beat.line := entry[fill_entry].line;
  elsif !beat_kept then
    undefine beat;
    beat.valid := false;
  end;
  fill_ready := !(fill_valid | beat_kept);

  -- Hub takes the miss request shown now and acknowledges next cycle
  ack_next := take;
  if take then
    outstanding[miss_entry] := ASKED;
  end;

  -- Hold and wait counters
  bank_hold := hold_for_fill | hold_for_tag;
  if beat_kept then
    beat_wait := beat_wait + 1;
  else
    beat_wait := 0;
  end;
  if tag_pointer != allocate_pointer & !tag_write then
    tag_wait := tag_wait + 1;
  else
    tag_wait := 0;
  end;
  if offer_pointer != tag_pointer & !offer_load then
    offer_wait := offer_wait + 1;
  else
    offer_wait := 0;
  end;

  -- Pipeline
  b2 := b1;
  b1 := b0;
  b0.valid := bank_valid;
  if bank_valid then
    b0.line := bank_line;
    b0.head := bank_head;
    if bank_head then
      b0.home := bank_home;
    else
      undefine b0.home;
    end;
  else
    clear_lookup(b0);
  end;
end;

-- ============================================================================
-- State kept small
-- ============================================================================

-- The tag of a busy entry is in the tag SRAM once the tag pointer has
-- passed it
function tag_written(e : entry_t): boolean;
begin
  for k := 0 to 2 * ENTRIES - 1 do
    if wrap(tag_pointer + k) = allocate_pointer then
      return true;
    end;
    if order[wrap(tag_pointer + k) % ENTRIES] = e then
      return false;
    end;
  end;
  return true;
end;

-- Order slots from the offer or tag pointer up to the allocation pointer
-- are read
function order_used(k : entry_t; from : pointer_t): boolean;
begin
  for j := 0 to 2 * ENTRIES - 1 do
    if wrap(from + j) = allocate_pointer then
      return false;
    end;
    if wrap(from + j) % ENTRIES = k then
      return true;
    end;
  end;
  return false;
end;

-- Values that no later cycle reads are cleared, so that equal machines give
-- equal states
procedure tidy();
var
  needed : boolean;
begin
  -- Pointers are compared, and order is indexed, modulo the queue size only
  if offer_pointer >= ENTRIES then
    offer_pointer := offer_pointer - ENTRIES;
    tag_pointer := wrap(tag_pointer + ENTRIES);
    allocate_pointer := wrap(allocate_pointer + ENTRIES);
  end;
  for k : entry_t do
    if !order_used(k, offer_pointer) & !order_used(k, tag_pointer) then
      undefine order[k];
    end;
  end;

  -- Tags and owners of ways that no lookup can hit before a new tag write
  for i : way_t do
    needed := line_valid[i];
    for e : entry_t do
      if entry[e].busy & entry[e].way = i & tag_written(e) then
        needed := true;
      end;
    end;
    if !needed then
      undefine tag_mem[i];
    end;
    if !way_live(i) then
      undefine owner[i];
      data[i][0] := STALE;
      data[i][1] := STALE;
    end;
  end;

  if !b1.valid then
    for i : way_t do
      undefine tag_rdata[i];
    end;
  end;
  if !b2.valid then
    for i : way_t do
      undefine tag_word[i];
      undefine lookup_valid[i];
    end;
    undefine lookup_pointer;
    for e : entry_t do
      undefine line_match[e];
      undefine set_match[e];
    end;
    for h : home_t do
      undefine pin_in_set[h];
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  undefine b0; undefine b1; undefine b2;
  b0.valid := false;
  b1.valid := false;
  b2.valid := false;
  undefine tag_mem;
  undefine tag_rdata;
  undefine tag_word;
  for i : way_t do
    line_valid[i] := false;
    data[i][0] := STALE;
    data[i][1] := STALE;
  end;
  undefine owner;
  victim_pointer := 0;
  undefine lookup_valid;
  undefine lookup_pointer;
  undefine line_match;
  undefine set_match;
  undefine pin_in_set;
  for h : home_t do
    undefine pin[h];
    pin[h].valid := false;
    refused[h] := false;
    release_homes[h] := false;
    undefine head_line[h];
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].busy := false;
    outstanding[e] := IDLE;
  end;
  undefine order;
  allocate_pointer := 0;
  tag_pointer := 0;
  offer_pointer := 0;
  miss_valid := false;
  undefine miss_entry;
  ack_captured := false;
  undefine beat;
  beat.valid := false;
  fill_ready := false;
  bank_hold := true;
  ack_next := false;
  beat_wait := 0;
  tag_wait := 0;
  offer_wait := 0;
end;

-- ============================================================================
-- Cycles
-- ============================================================================

-- Inputs of one cycle: a lookup only while hold is low, a head lookup only
-- for its home's head line, a release only once the head's lookups have
-- left B2, and a fill beat only while the fill path may send one. Fill
-- choice 0 is none, and 1 + 3e + o is a beat for entry e, with outcome o
-- (data, error on beat 0, error on beat 1) chosen at the read's first beat.
-- The hub takes a shown miss request at once, since its delay only adds to
-- the L2's, which is free.
ruleset kind : 0..2; line : line_t; home : home_t; release : boolean;
        fill : 0..3*ENTRIES do

  rule "cycle"
    (kind = 0 | !bank_hold) &
    (kind != 2 | isundefined(head_line[home]) | head_line[home] = line) &
    (!release | (!isundefined(head_line[home]) & !head_in_pipe(home) &
                 kind != 2)) &
    (fill = 0 | (fill_ready &
                 outstanding[(fill - 1) / 3] != IDLE &
                 (outstanding[(fill - 1) / 3] = ASKED | (fill - 1) % 3 = 0)))
  ==>
  var
    take : boolean;
  begin
    take := miss_valid & !ack_captured & !ack_next & outstanding[miss_entry] = IDLE;
    if kind = 2 then
      head_line[home] := line;
    end;
    cycle(kind != 0, line, kind = 2, home, release, home, take,
          fill != 0, (fill = 0 ? 0 : (fill - 1) / 3), (fill = 0 ? 0 : (fill - 1) % 3));
    if release then
      undefine head_line[home];
    end;
    tidy();
  end;

end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one line, one way"
  forall i : way_t do
    forall j : way_t do
      i = j | !way_live(i) | !way_live(j) | owner[i] != owner[j]
    end
  end;

invariant "a pin holds its line"
  forall h : home_t do
    !pin[h].valid | (way_live(pin[h].way) & owner[pin[h].way] = pin[h].line)
  end;

invariant "a fill beat waits for an empty B2 a bounded time"
  beat_wait <= BEAT_LIMIT;

invariant "a tag write waits for an empty B0 a bounded time"
  tag_wait <= TAG_LIMIT;

invariant "a miss request is shown a bounded time after its tag write"
  offer_wait <= OFFER_LIMIT;
