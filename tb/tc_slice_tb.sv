// ============================================================================
// tc_slice_tb.sv : slice testbench with a hub model at its ports
// ============================================================================

`timescale 1ns/1ps

module tc_slice_tb;

  import tc_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real    period_ns = 6.4516;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b0;
  longint cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Slice ports
  // ==========================================================================

  logic                    scan_en   = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in   = '0;
  logic [SLICE_CHAINS-1:0] scan_out;

  logic                    quad_valid;
  logic [STAMP_BITS-1:0]   quad_stamp;
  logic [2:0]              quad_slot;
  logic [15:0]             quad_low;
  logic [9:0]              quad_column_tile;
  logic [9:0]              quad_row_tile;
  logic [7:0]              quad_column_offset;
  logic [7:0]              quad_row_offset;
  logic                    quad_ready;

  logic                    result_valid;
  logic [255:0]            result_texel;
  logic                    head_valid;
  logic [STAMP_BITS-1:0]   head_stamp;

  logic                    lookup_valid;
  logic [1:0]              lookup_bank;
  logic [LINE_BITS-1:0]    lookup_line;
  logic [STAMP_BITS-1:0]   lookup_stamp;
  logic                    lookup_head;
  logic [POS_BITS-1:0]     lookup_pos;
  logic                    lookup_grant;
  logic                    release_head;

  logic                    resp_valid;
  logic [1:0]              resp_status;
  logic [ENTRY_BITS-1:0]   resp_entry;
  logic [LANE_BITS-1:0]    resp_texel;
  logic [3:0]              notice_valid;
  logic [4*ENTRY_BITS-1:0] notice_entry;

  logic                    bank_valid;
  logic [LINE_BITS-1:0]    bank_line;
  logic                    bank_head;
  logic [1:0]              bank_home;
  logic [POS_BITS-1:0]     bank_pos;
  logic                    bank_hold;
  logic [3:0]              bank_release;

  logic                    bank_resp_valid;
  logic [1:0]              bank_resp_status;
  logic [ENTRY_BITS-1:0]   bank_resp_entry;
  logic [LANE_BITS-1:0]    bank_resp_texel;
  logic                    bank_notice_valid;
  logic [ENTRY_BITS-1:0]   bank_notice_entry;

  logic                    miss_valid;
  logic [LINE_BITS-1:0]    miss_line;
  logic [ENTRY_BITS-1:0]   miss_entry;
  logic                    miss_ack;
  logic                    fill_valid;
  logic [ENTRY_BITS-1:0]   fill_entry;
  logic                    fill_beat;
  logic [127:0]            fill_data;
  logic                    fill_ready;

  logic                    flush;
  logic                    idle;
  logic                    rule;

  tc_slice dut (.*);

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test  = "park";
  int    seed  = 1;
  bit    trace = 1'b0;
  int    errors;

  // The first violation ends the run, so that a mutant costs little time
  task automatic fail(input string message);
    if (errors > 0) return;
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Addressing and texel values
  // ==========================================================================

  // This slice is slice 0: home of pipe 0 and bank 0
  localparam int OWN_BANK = 0;

  function automatic logic [19:0] morton(input logic [9:0] tx, input logic [9:0] ty);
    logic [19:0] m;
    for (int k = 0; k < 10; k++) begin
      m[2*k]   = tx[k];
      m[2*k+1] = ty[k];
    end
    return m;
  endfunction

  function automatic logic [15:0] texel_of(input logic [1:0] bank, input logic [20:0] line,
                                           input int q);
    logic [31:0] h;
    h = {line, bank, 4'(q), 5'd0} ^ 32'h9e37_79b9;
    h = h * 32'h85eb_ca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2_ae35;
    h = h ^ (h >> 16);
    return h[15:0];
  endfunction

  function automatic logic [LANE_BITS-1:0] line_texels(input logic [1:0] bank,
                                                       input logic [20:0] line);
    logic [LANE_BITS-1:0] texels;
    for (int q = 0; q < 16; q++) begin
      texels[16*q +: 16] = texel_of(bank, line, q);
    end
    return texels;
  endfunction

  function automatic int key_of(input logic [1:0] bank, input logic [20:0] line);
    return {9'd0, bank, line};
  endfunction

  // ==========================================================================
  // Quads
  // ==========================================================================

  class Quad;
    int                    id;
    logic [STAMP_BITS-1:0] stamp;
    logic [2:0]            slot;
    logic [47:0]           u;
    logic [47:0]           v;
    logic [15:0]           low;
    logic [9:0]            column_tile;
    logic [9:0]            row_tile;
    logic [7:0]            column_offset;
    logic [7:0]            row_offset;
    int                    lines;
    logic [1:0]            bank [4];
    logic [20:0]           line [4];
    logic [255:0]          texel;
    longint                accepted;
    bit                    missed;
    bit                    refused;
    int                    wait_bank [$];
    int                    wait_entry [$];
    longint                wait_cycle [$];
  endclass

  // One axis of the compact form. The window starts at the tile of the
  // smallest coordinate, each taken relative to pixel 0 as a signed 12-bit
  // difference. A pixel's code is its tile offset from there, modulo 1024
  // tiles: 0 and 1 inside the window, 3 for the tile before it, 2 otherwise.
  function automatic void compact_axis(input logic [47:0] coordinate, output logic [9:0] tile,
                                       output logic [7:0] offset);
    int smallest;
    smallest = 0;
    for (int i = 1; i < 4; i++) begin
      int difference;
      difference = int'(signed'(12'(coordinate[12*i +: 12] - coordinate[11:0])));
      if (difference < smallest) smallest = difference;
    end
    tile = 10'(((int'(coordinate[11:0]) + smallest + 4096) % 4096) >> 2);

    for (int i = 0; i < 4; i++) begin
      int step;
      step = (int'(coordinate[12*i+2 +: 10]) - int'(tile) + 1024) % 1024;
      case (step)
        0:       offset[2*i +: 2] = 2'd0;
        1:       offset[2*i +: 2] = 2'd1;
        1023:    offset[2*i +: 2] = 2'd3;
        default: offset[2*i +: 2] = 2'd2;
      endcase
    end
  endfunction

  // Pixel i at (u + (i & 1), v + (i >> 1)), so the taps cover 3x3 texels
  function automatic Quad make_quad(input logic [2:0] slot, input int u, input int v);
    Quad quad;
    int  tx0;
    int  ty0;
    bit  used [4];

    quad = new();
    quad.slot = slot;
    for (int i = 0; i < 4; i++) begin
      quad.u[12*i +: 12] = 12'((u + (i & 1)) % 4096);
      quad.v[12*i +: 12] = 12'((v + (i >> 1)) % 4096);
    end

    // Compact form, whose window also names the lines
    compact_axis(quad.u, quad.column_tile, quad.column_offset);
    compact_axis(quad.v, quad.row_tile, quad.row_offset);
    for (int i = 0; i < 4; i++) begin
      quad.low[4*i +: 2]   = quad.u[12*i +: 2];
      quad.low[4*i+2 +: 2] = quad.v[12*i +: 2];
    end
    tx0 = int'(quad.column_tile);
    ty0 = int'(quad.row_tile);

    // Taps
    for (int l = 0; l < 4; l++) used[l] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        int x;
        int y;
        int dx;
        int dy;
        logic [19:0] m;
        x  = (int'(quad.u[12*i +: 12]) + (j & 1)) % 4096;
        y  = (int'(quad.v[12*i +: 12]) + (j >> 1)) % 4096;
        dx = ((x >> 2) - tx0 + 1024) % 1024;
        dy = ((y >> 2) - ty0 + 1024) % 1024;
        m  = morton(10'(x >> 2), 10'(y >> 2));
        if (dx > 1 || dy > 1) begin
          quad.texel[16*(4*i+j) +: 16] = 16'd0;
        end else begin
          used[2*dy + dx] = 1'b1;
          quad.texel[16*(4*i+j) +: 16] = texel_of(m[1:0], {slot, m[19:2]}, 4*(y & 3) + (x & 3));
        end
      end
    end

    // Lines in window order, those without taps skipped
    quad.lines = 0;
    for (int l = 0; l < 4; l++) begin
      if (used[l]) begin
        logic [19:0] m;
        m = morton(10'((tx0 + (l & 1)) % 1024), 10'((ty0 + (l >> 1)) % 1024));
        quad.bank[quad.lines] = m[1:0];
        quad.line[quad.lines] = {slot, m[19:2]};
        quad.lines++;
      end
    end
    return quad;
  endfunction

  // A one-line quad in bank b, tile row and column picked by a and c
  function automatic Quad bank_quad(input logic [2:0] slot, input int bank, input int a,
                                    input int c);
    int tx;
    int ty;
    tx = 64 + 2 * a + (bank & 1);
    ty = 64 + 2 * c + (bank >> 1);
    return make_quad(slot, 4 * tx, 4 * ty);
  endfunction

  Quad    to_send [$];
  Quad    quads [$];
  Quad    results [$];
  longint result_due [$];
  int     head_id;
  int     stamp_next;

  function automatic int quad_of_stamp(input logic [STAMP_BITS-1:0] stamp);
    for (int id = head_id; id < quads.size(); id++) begin
      if (quads[id].stamp == stamp) return id;
    end
    return -1;
  endfunction

  function automatic bit newer(input logic [STAMP_BITS-1:0] a, input logic [STAMP_BITS-1:0] b);
    logic [STAMP_BITS-1:0] lead;
    lead = a - b;
    return (lead != 0) && (lead < 512);
  endfunction

  // ==========================================================================
  // Hub state
  // ==========================================================================

  // Grant policy
  int     lose_percent;
  int     rival_percent;
  longint lose_at [$];

  // Lookups of this home granted in a cycle, by cycle modulo 8
  bit          granted_valid [8];
  int          granted_quad [8];
  int          granted_index [8];
  bit          granted_head [8];
  int          granted_bank [8];
  logic [20:0] granted_line [8];
  longint      last_response;

  // Lookups given to the own bank, by cycle modulo 8
  bit          bank_given [8];
  logic [1:0]  bank_given_home [8];
  logic [20:0] bank_given_line [8];

  // Banks 1 to 3 are modelled: line state, miss entries, responses and
  // notices. A line released in cycle t reads as valid to lookups granted
  // from t on and is announced in t+6, as a bank would announce it.
  int          model_state [int];
  int          model_entry [int];
  longint      model_due [int];
  longint      entry_free_at [4][8];
  bit          model_resp_valid [8];
  logic [1:0]  model_resp_status [8];
  logic [2:0]  model_resp_entry [8];
  logic [LANE_BITS-1:0] model_resp_texel [8];
  bit          model_notice_valid [4][8];
  logic [2:0]  model_notice_entry [4][8];
  int          fill_latency_min;
  int          fill_latency_max;
  bit          hold_fills;

  // Notices seen by this home, by bank and entry
  longint      notice_cycles [4][8][$];

  // Reads of the own bank
  bit          read_busy [8];
  logic [20:0] read_line [8];
  longint      read_due [8];
  bit          notice_due [8];
  logic [20:0] notice_line [8];
  int          reads_of [int];
  bit          ack_next;
  int          fill_state;
  int          fill_slot;
  bit          fill_ready_before;
  bit          fill_valid_before;

  // Issue order and parking, as the home must show them
  int          next_quad;
  int          next_index;
  bit          parked;
  longint      park_cycle;
  bit          quad_ready_before;

  // Flush and idle
  bit          flush_now;
  int          idle_run;
  bit          offer;
  bit          quad_offered;

  event        stepped;

  function automatic longint draw(input int low, input int high);
    return longint'(low + ($urandom % (high - low + 1)));
  endfunction

  task automatic clear_hub();
    to_send.delete();
    quads.delete();
    results.delete();
    result_due.delete();
    lose_at.delete();
    model_state.delete();
    model_entry.delete();
    model_due.delete();
    reads_of.delete();
    head_id    = 0;
    stamp_next = $urandom % 1024;
    for (int s = 0; s < 8; s++) begin
      granted_valid[s]    = 1'b0;
      bank_given[s]       = 1'b0;
      model_resp_valid[s] = 1'b0;
      read_busy[s]        = 1'b0;
      notice_due[s]       = 1'b0;
      for (int b = 0; b < 4; b++) begin
        model_notice_valid[b][s] = 1'b0;
        entry_free_at[b][s]      = 0;
        notice_cycles[b][s].delete();
      end
    end
    last_response     = 0;
    ack_next          = 1'b0;
    fill_state        = 0;
    fill_ready_before = 1'b0;
    fill_valid_before = 1'b0;
    next_quad         = 0;
    next_index        = 0;
    parked            = 1'b0;
    quad_ready_before = 1'b0;
    flush_now         = 1'b0;
    idle_run          = 0;
    offer             = 1'b1;
    quad_offered      = 1'b0;
  endtask

  // Lines of banks 1 to 3 that read as valid from the start
  task automatic preload(input Quad quad);
    for (int k = 0; k < quad.lines; k++) begin
      if (quad.bank[k] != OWN_BANK) begin
        model_state[key_of(quad.bank[k], quad.line[k])] = 2;
      end
    end
  endtask

  // Held fills of every bank go ahead from this cycle
  task automatic release_fills();
    hold_fills = 1'b0;
    foreach (model_due[key]) begin
      if (model_due[key] < 0) model_due[key] = cycle;
    end
    for (int e = 0; e < 8; e++) begin
      if (read_busy[e] && read_due[e] < 0) read_due[e] = cycle;
    end
  endtask

  // ==========================================================================
  // Hub cycle
  // ==========================================================================

  // Every slice output is a register, so the hub samples them shortly after
  // the edge and drives its inputs for the same cycle, as the hub's one
  // cycle from slice register to slice register does.

  task automatic drive_idle();
    quad_valid         = 1'b0;
    quad_stamp         = '0;
    quad_slot          = '0;
    quad_low           = '0;
    quad_column_tile   = '0;
    quad_row_tile      = '0;
    quad_column_offset = '0;
    quad_row_offset    = '0;
    lookup_grant       = 1'b0;
    resp_valid         = 1'b0;
    resp_status        = '0;
    resp_entry         = '0;
    resp_texel         = '0;
    notice_valid       = '0;
    notice_entry       = '0;
    bank_valid         = 1'b0;
    bank_line          = '0;
    bank_head          = 1'b0;
    bank_home          = '0;
    bank_pos           = '0;
    bank_release       = '0;
    miss_ack           = 1'b0;
    fill_valid         = 1'b0;
    fill_entry         = '0;
    fill_beat          = 1'b0;
    fill_data          = '0;
    flush              = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Quad acceptance and results
  // --------------------------------------------------------------------------

  task automatic hub_quads();
    if (quad_valid && quad_ready_before) begin
      Quad quad;
      quad_offered  = 1'b0;
      quad          = to_send.pop_front();
      quad.id       = quads.size();
      quad.accepted = cycle - 1;
      quads.push_back(quad);
    end

    if (result_valid) begin
      if (results.size() == 0) begin
        fail("result with no quad due to retire");
        return;
      end
      if (result_texel !== results[0].texel) begin
        fail($sformatf("quad stamp %0d returned texels %h, expected %h", results[0].stamp,
                       result_texel, results[0].texel));
      end
      void'(results.pop_front());
      void'(result_due.pop_front());
    end
    if (result_due.size() > 0 && cycle > result_due[0]) begin
      fail($sformatf("quad stamp %0d did not return after its last hit", results[0].stamp));
    end
  endtask

  // --------------------------------------------------------------------------
  // Banks 1 to 3 and own-bank fills
  // --------------------------------------------------------------------------

  task automatic hub_releases();
    bit released [4];

    for (int b = 0; b < 4; b++) released[b] = 1'b0;
    foreach (model_due[key]) begin
      int b;
      b = (key >> 21) & 3;
      if (model_state[key] == 1 && model_due[key] >= 0 && model_due[key] <= cycle
          && !released[b]) begin
        released[b]                           = 1'b1;
        model_state[key]                      = 2;
        model_notice_valid[b][(cycle + 6) % 8] = 1'b1;
        model_notice_entry[b][(cycle + 6) % 8] = 3'(model_entry[key]);
        entry_free_at[b][model_entry[key]]    = cycle + 7;
      end
    end
  endtask

  function automatic void model_lookup(input int bank, input logic [20:0] line);
    int   key;
    int   slot;
    logic [1:0] status;
    int   entry;

    key    = key_of(2'(bank), line);
    slot   = int'((cycle + 6) % 8);
    status = STATUS_HIT;
    entry  = 0;
    if (!model_state.exists(key)) model_state[key] = 0;
    if (model_state[key] == 1) begin
      status = STATUS_PENDING;
      entry  = model_entry[key];
    end else if (model_state[key] == 0) begin
      entry = -1;
      for (int e = 7; e >= 0; e--) begin
        if (entry_free_at[bank][e] >= 0 && entry_free_at[bank][e] <= cycle) entry = e;
      end
      if (entry < 0) begin
        status = STATUS_NOFILL;
        entry  = 0;
      end else begin
        status                    = STATUS_PENDING;
        model_state[key]          = 1;
        model_entry[key]          = entry;
        model_due[key]            = hold_fills ? -1 : cycle + draw(fill_latency_min,
                                                                   fill_latency_max);
        entry_free_at[bank][entry] = -1;
      end
    end
    model_resp_valid[slot]  = 1'b1;
    model_resp_status[slot] = status;
    model_resp_entry[slot]  = 3'(entry);
    model_resp_texel[slot]  = (status == STATUS_HIT) ? line_texels(2'(bank), line) : '0;
  endfunction

  // --------------------------------------------------------------------------
  // Responses and notices
  // --------------------------------------------------------------------------

  task automatic hub_responses();
    int   slot;
    int   back;
    bit   own;
    bit   model;

    slot = int'(cycle % 8);
    back = int'((cycle + 2) % 8);

    // Own bank: a lookup given in cycle t leaves the bank in cycle t+6
    if (bank_resp_valid !== bank_given[back]) begin
      fail($sformatf("bank response valid %b, a lookup was given six cycles before: %b",
                     bank_resp_valid, bank_given[back]));
    end
    if (bank_resp_valid && bank_resp_status == STATUS_HIT
        && bank_resp_texel !== line_texels(2'(OWN_BANK), bank_given_line[back])) begin
      fail($sformatf("bank HIT for line %h with wrong texels", bank_given_line[back]));
    end
    if (bank_resp_valid && bank_resp_status == 2'd3) begin
      fail("bank response with the unused status code");
    end
    bank_given[back] = 1'b0;

    // The response names no home, so it goes where the hub gave the lookup
    own   = bank_resp_valid && bank_given_home[back] == 2'd0;
    model = model_resp_valid[slot];
    resp_valid  = own | model;
    resp_status = own ? bank_resp_status : model_resp_status[slot];
    resp_entry  = own ? bank_resp_entry : model_resp_entry[slot];
    resp_texel  = own ? bank_resp_texel : model_resp_texel[slot];
    model_resp_valid[slot] = 1'b0;
    if (own && model) fail("two responses for one home in one cycle");
    if (resp_valid !== granted_valid[back]) begin
      fail("response does not match a lookup granted six cycles before");
    end

    // Notices, broadcast in the cycle in which the bank sends them
    notice_valid = '0;
    notice_entry = '0;
    if (bank_notice_valid) begin
      if (!notice_due[bank_notice_entry]) begin
        fail($sformatf("fill notice for entry %0d with no line filled", bank_notice_entry));
      end
      notice_due[bank_notice_entry] = 1'b0;
      notice_valid[OWN_BANK]       = 1'b1;
      notice_entry[ENTRY_BITS*OWN_BANK +: ENTRY_BITS] = bank_notice_entry;
    end
    for (int b = 0; b < 4; b++) begin
      if (b != OWN_BANK && model_notice_valid[b][slot]) begin
        notice_valid[b] = 1'b1;
        notice_entry[ENTRY_BITS*b +: ENTRY_BITS] = model_notice_entry[b][slot];
        model_notice_valid[b][slot] = 1'b0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (notice_valid[b]) notice_cycles[b][notice_entry[ENTRY_BITS*b +: ENTRY_BITS]].push_back(cycle);
    end

    if (trace && resp_valid) begin
      $display("%0d response stamp %0d line %0d head %b status %0d entry %0d", cycle,
               quads[granted_quad[back]].stamp, granted_index[back], granted_head[back],
               resp_status, resp_entry);
    end
    if (trace && notice_valid != 0) $display("%0d notices %b %h", cycle, notice_valid, notice_entry);
    if (resp_valid) begin
      home_response(granted_quad[back], granted_index[back], granted_head[back],
                    granted_bank[back], resp_status, int'(resp_entry));
    end
    granted_valid[back] = 1'b0;
  endtask

  // The home's outcome of a response: the head retires on a pass of hits
  // and parks on anything else, and a quad behind it parks with it
  task automatic home_response(input int id, input int index, input bit head, input int bank,
                               input logic [1:0] status, input int entry);
    Quad quad;
    quad = quads[id];
    if (index == 0) begin
      quad.missed  = 1'b0;
      quad.refused = 1'b0;
      quad.wait_bank.delete();
      quad.wait_entry.delete();
      quad.wait_cycle.delete();
    end
    if (status != STATUS_HIT) quad.missed = 1'b1;
    // A NOFILL that arrives while the quad is the head lets it replay at
    // once, even for a lookup sent before it became the head
    if ((head || id == head_id) && status == STATUS_NOFILL) quad.refused = 1'b1;
    if (head && status == STATUS_PENDING) begin
      quad.wait_bank.push_back(bank);
      quad.wait_entry.push_back(entry);
      quad.wait_cycle.push_back(cycle);
    end
    if (index == quad.lines - 1 && id == head_id && !parked) begin
      if (!quad.missed) begin
        results.push_back(quad);
        result_due.push_back(cycle + 4);
        head_id++;
      end else begin
        parked     = 1'b1;
        park_cycle = cycle;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Lookups and grants
  // --------------------------------------------------------------------------

  task automatic hub_lookups();
    int  slot;
    int  id;
    int  index;
    bit  grant;
    bit  rival;
    Quad quad;

    slot = int'(cycle % 8);
    lookup_grant = 1'b0;
    bank_valid   = 1'b0;
    bank_line    = '0;
    bank_head    = 1'b0;
    bank_home    = '0;
    bank_pos     = '0;
    granted_valid[slot] = 1'b0;
    grant = 1'b0;

    if (lookup_valid) begin
      id = quad_of_stamp(lookup_stamp);
      if (id < 0) begin
        fail($sformatf("lookup with stamp %0d of no quad in the window", lookup_stamp));
        return;
      end
      quad  = quads[id];
      index = -1;
      for (int k = 0; k < quad.lines; k++) begin
        if (quad.bank[k] == lookup_bank && quad.line[k] == lookup_line) index = k;
      end
      if (index < 0) begin
        fail($sformatf("lookup of bank %0d line %h is no line of quad stamp %0d", lookup_bank,
                       lookup_line, lookup_stamp));
        return;
      end

      // After the head parks, the lookup already in the register may still
      // go out in the next cycle. From then on only the replay may start.
      if (parked && cycle >= park_cycle + 2) begin
        if (id != head_id || index != 0 || !lookup_head) begin
          fail($sformatf("lookup of quad stamp %0d line %0d, head flag %b, %0d cycles after the head (stamp %0d) parked, before its replay",
                         lookup_stamp, index, lookup_head, cycle - park_cycle,
                         quads[head_id].stamp));
          return;
        end
        if (last_response >= cycle) begin
          fail("replay started before every issued lookup returned");
        end
        if (!quads[head_id].refused) begin
          for (int w = 0; w < quads[head_id].wait_bank.size(); w++) begin
            int b;
            int e;
            bit seen;
            b    = quads[head_id].wait_bank[w];
            e    = quads[head_id].wait_entry[w];
            seen = 1'b0;
            foreach (notice_cycles[b][e][n]) begin
              if (notice_cycles[b][e][n] >= quads[head_id].wait_cycle[w]
                  && notice_cycles[b][e][n] < cycle) seen = 1'b1;
            end
            if (!seen) begin
              fail($sformatf("replay before the fill notice of bank %0d entry %0d", b, e));
            end
          end
        end
        parked     = 1'b0;
        next_quad  = head_id;
        next_index = 0;
      end

      // Window order, the lost lookup again before the one behind it
      if (!parked || cycle <= park_cycle + 1) begin
        if (id != next_quad || index != next_index) begin
          fail($sformatf("lookup of quad stamp %0d line %0d out of order, expected stamp %0d line %0d",
                         lookup_stamp, index,
                         (next_quad < quads.size()) ? quads[next_quad].stamp : 0, next_index));
        end
      end
      if (lookup_head && id != head_id) begin
        fail($sformatf("head flag on quad stamp %0d, not the oldest", lookup_stamp));
      end

      if (trace) begin
        $display("%0d lookup stamp %0d line %0d of %0d bank %0d head %b hold %b", cycle,
                 lookup_stamp, index, quad.lines, lookup_bank, lookup_head, bank_hold);
      end

      // Grant, unless the bank holds or the policy takes it away
      grant = 1'b1;
      if (lookup_bank == OWN_BANK && bank_hold) grant = 1'b0;
      if (lose_at.size() > 0 && lose_at[0] == cycle) begin
        grant = 1'b0;
        void'(lose_at.pop_front());
      end
      if (lose_percent > 0 && ($urandom % 100) < lose_percent) grant = 1'b0;

      if (grant) begin
        lookup_grant         = 1'b1;
        granted_valid[slot]  = 1'b1;
        granted_quad[slot]   = id;
        granted_index[slot]  = index;
        granted_head[slot]   = lookup_head;
        granted_bank[slot]   = lookup_bank;
        granted_line[slot]   = lookup_line;
        last_response        = cycle + 6;
        next_index++;
        if (next_index == quad.lines) begin
          next_quad++;
          next_index = 0;
        end
        if (lookup_bank == OWN_BANK) begin
          bank_valid = 1'b1;
          bank_line  = lookup_line;
          bank_head  = lookup_head;
          bank_home  = 2'd0;
          bank_pos   = lookup_pos;
        end else begin
          model_lookup(lookup_bank, lookup_line);
        end
      end
    end
    while (lose_at.size() > 0 && lose_at[0] <= cycle) void'(lose_at.pop_front());

    // Another home's lookup takes the own bank when this home does not
    rival = !bank_valid && !bank_hold && rival_percent > 0 && ($urandom % 100) < rival_percent;
    if (rival) begin
      bank_valid = 1'b1;
      bank_line  = rival_line();
      bank_head  = 1'b0;
      bank_home  = 2'(1 + $urandom % 3);
      bank_pos   = '0;
    end
    bank_given[slot]      = bank_valid;
    bank_given_home[slot] = bank_home;
    bank_given_line[slot] = bank_line;
  endtask

  // --------------------------------------------------------------------------
  // Misses and fills of the own bank
  // --------------------------------------------------------------------------

  task automatic hub_fills();
    miss_ack = ack_next;
    ack_next = 1'b0;
    // A request stays visible for a cycle or two after its ack, so an entry
    // with a read outstanding is not taken again
    if (miss_valid && !miss_ack && !read_busy[miss_entry]) begin
      int key;
      for (int e = 0; e < 8; e++) begin
        if ((read_busy[e] && read_line[e] == miss_line)
            || (notice_due[e] && notice_line[e] == miss_line)) begin
          fail($sformatf("line %h read again while its read is outstanding", miss_line));
        end
      end
      key = key_of(2'(OWN_BANK), miss_line);
      reads_of[key]         = reads_of.exists(key) ? reads_of[key] + 1 : 1;
      read_busy[miss_entry]  = 1'b1;
      read_line[miss_entry]  = miss_line;
      read_due[miss_entry]   = hold_fills ? -1 : cycle + draw(fill_latency_min, fill_latency_max);
      ack_next               = 1'b1;
    end

    // One beat buffer: a beat only after a cycle of fill_ready with no beat
    fill_valid = 1'b0;
    fill_entry = '0;
    fill_beat  = 1'b0;
    fill_data  = '0;
    if (fill_state == 0) begin
      for (int e = 0; e < 8; e++) begin
        if (fill_state == 0 && read_busy[e] && read_due[e] >= 0
            && read_due[e] <= cycle) begin
          fill_state = 1;
          fill_slot  = e;
        end
      end
    end
    if (fill_state != 0 && fill_ready_before && !fill_valid_before) begin
      logic [LANE_BITS-1:0] texels;
      texels     = line_texels(2'(OWN_BANK), read_line[fill_slot]);
      fill_valid = 1'b1;
      fill_entry = 3'(fill_slot);
      fill_beat  = (fill_state == 2);
      fill_data  = (fill_state == 2) ? texels[255:128] : texels[127:0];
      if (fill_state == 2) begin
        read_busy[fill_slot]   = 1'b0;
        notice_due[fill_slot]  = 1'b1;
        notice_line[fill_slot] = read_line[fill_slot];
        fill_state = 0;
      end else begin
        fill_state = 2;
      end
    end
    fill_ready_before = fill_ready;
    fill_valid_before = fill_valid;
  endtask

  // --------------------------------------------------------------------------
  // Head stamp, idle and the quad offered
  // --------------------------------------------------------------------------

  task automatic hub_status();
    Quad oldest;
    bit  held;

    oldest = null;
    if (results.size() > 0) oldest = results[0];
    else if (head_id < quads.size()) oldest = quads[head_id];
    if (oldest != null && head_valid && newer(head_stamp, oldest.stamp)) begin
      fail($sformatf("head stamp %0d newer than the oldest quad not returned, %0d", head_stamp,
                     oldest.stamp));
    end

    held = 1'b0;
    foreach (results[i]) if (results[i].accepted + 2 <= cycle) held = 1'b1;
    for (int id = head_id; id < quads.size(); id++) if (quads[id].accepted + 2 <= cycle) held = 1'b1;
    if (held && idle) fail("idle high while the slice holds a quad");

    idle_run = idle ? idle_run + 1 : 0;
    flush    = flush_now;
    if (flush_now) begin
      foreach (model_state[key]) if (model_state[key] == 2) model_state[key] = 0;
    end
    flush_now = 1'b0;

    bank_release = {3'b000, release_head};

    quad_ready_before = quad_ready;
    if (to_send.size() > 0 && (offer || quad_offered)) begin
      quad_valid         = 1'b1;
      quad_stamp         = to_send[0].stamp;
      quad_slot          = to_send[0].slot;
      quad_low           = to_send[0].low;
      quad_column_tile   = to_send[0].column_tile;
      quad_row_tile      = to_send[0].row_tile;
      quad_column_offset = to_send[0].column_offset;
      quad_row_offset    = to_send[0].row_offset;
    end else begin
      quad_valid = 1'b0;
    end
    quad_offered = quad_valid;
  endtask

  initial begin
    drive_idle();
    clear_hub();
    forever begin
      @(posedge clk);
      #(period_ns / 8.0);
      cycle++;
      if (!rst_n) begin
        drive_idle();
      end else begin
        hub_quads();
        hub_releases();
        hub_responses();
        hub_lookups();
        hub_fills();
        hub_status();
      end
      ->stepped;
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(stepped);
  endtask

  task automatic reset_slice();
    @(stepped);
    rst_n = 1'b0;
    wait_cycles(3);
    clear_hub();
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic send(input Quad quad);
    quad.stamp = STAMP_BITS'(stamp_next);
    stamp_next++;
    to_send.push_back(quad);
  endtask

  // Every quad returned, every read done, then four idle cycles
  task automatic drain(input int limit);
    int waited;
    int rivals;
    waited = 0;
    rivals = rival_percent;
    rival_percent = 0;
    if (trace) $display("%0d drain, %0d quads to send", cycle, to_send.size());
    while (to_send.size() > 0 || results.size() > 0 || head_id < quads.size() || idle_run < 4) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d quads not returned after %0d cycles (head stamp %0d, parked %b)",
                       quads.size() - head_id + results.size(), limit,
                       (head_id < quads.size()) ? quads[head_id].stamp : 0, parked));
      end
    end
    rival_percent = rivals;
  endtask

  // --------------------------------------------------------------------------
  // Park: a lost grant due to go again as the head parks
  // --------------------------------------------------------------------------

  // The head's only line misses and its fill is held. Behind it come
  // one-line hits, one lookup per cycle. The lookup presented d cycles
  // before the head's response is lost, after one earlier loss or none, so
  // that the two- and three-cycle losses both meet the park.
  task automatic run_park();
    for (int head_bank = 0; head_bank < 2; head_bank++) begin
      for (int early_loss = 0; early_loss < 2; early_loss++) begin
        for (int d = -1; d <= 5; d++) begin
          Quad head;
          Quad behind [12];
          longint head_grant;

          reset_slice();
          hold_fills = 1'b1;
          head = bank_quad(3'(1 + d % 2), head_bank, 5, early_loss);
          for (int i = 0; i < 12; i++) begin
            behind[i] = bank_quad(3'(i % 3), 1 + i % 3, i % 4, 2 + i / 4);
            preload(behind[i]);
          end
          send(head);
          foreach (behind[i]) send(behind[i]);

          // The head's lookup is the first that the home presents
          while (!(lookup_valid && quads.size() > 0 && lookup_stamp == quads[0].stamp)) begin
            wait_cycles(1);
          end
          head_grant = cycle;
          if (early_loss) lose_at.push_back(head_grant + 1);
          lose_at.push_back(head_grant + 6 - d);

          wait_cycles(30);
          if (!parked) fail("head with a held fill did not park");
          release_fills();
          drain(400);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  // Quads of one, two and four lines over 32 tiles, eight sets of each
  // bank. Slot 2 is rare and other homes' lookups use slots 4 to 7 in the
  // same sets, so that lines are evicted and fetched again.
  function automatic Quad random_quad();
    int tx;
    int ty;
    int slot;
    tx   = 64 + 2 * ($urandom % 4);
    ty   = 64 + 2 * ($urandom % 2);
    slot = ($urandom % 16 == 0) ? 2 : $urandom % 2;
    return make_quad(3'(slot), 4 * tx + $urandom % 4, 4 * ty + $urandom % 4);
  endfunction

  function automatic logic [20:0] rival_line();
    logic [19:0] m;
    m = morton(10'(64 + 2 * ($urandom % 4)), 10'(64 + 2 * ($urandom % 2)));
    return {3'(4 + $urandom % 4), m[19:2]};
  endfunction

  task automatic run_random(input int count);
    int sent;
    reset_slice();
    lose_percent     = 20;
    rival_percent    = 30;
    fill_latency_min = 4;
    fill_latency_max = 60;
    hold_fills       = 1'b0;
    sent = 0;
    while (sent < count) begin
      if (to_send.size() < 4) begin
        send(random_quad());
        sent++;
      end
      offer = ($urandom % 8) != 0;
      wait_cycles(1);
      if ($urandom % 400 == 0) begin
        offer = 1'b1;
        drain(3000);
        flush_now = 1'b1;
        wait_cycles(2);
      end
    end
    offer = 1'b1;
    drain(3000);
  endtask

  // --------------------------------------------------------------------------
  // Flush: lines of the own bank are fetched again
  // --------------------------------------------------------------------------

  task automatic run_flush();
    Quad first;
    int  key;

    lose_percent  = 0;
    rival_percent = 0;
    first = bank_quad(3'd2, OWN_BANK, 3, 3);
    key   = key_of(first.bank[0], first.line[0]);
    send(first);
    drain(400);
    send(bank_quad(3'd2, OWN_BANK, 3, 3));
    drain(400);
    if (!reads_of.exists(key) || reads_of[key] != 1) fail($sformatf("line read %0d times before the flush", reads_of[key]));
    flush_now = 1'b1;
    wait_cycles(2);
    send(bank_quad(3'd2, OWN_BANK, 3, 3));
    drain(400);
    if (reads_of[key] != 2) fail("line not read again after the flush");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int watchdog_cycles = 100000;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    lose_percent     = 0;
    rival_percent    = 0;
    fill_latency_min = 10;
    fill_latency_max = 30;
    hold_fills       = 1'b0;
    $display("test %s, seed %0d, clk period %f ns", test, seed, period_ns);
    if (TAP_LANES != 16) fail("the hub model answers whole lines only, TAP_LANES must be 16");

    case (test)
      "park": begin
        run_park();
        reset_slice();
        run_flush();
      end
      "random": begin
        run_random(1500);
        run_flush();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait_cycles(watchdog_cycles);
    fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
  end

endmodule
