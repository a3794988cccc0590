// ============================================================================
// tc_port_stage.sv : request skid buffer and return register
// ============================================================================

module tc_port_stage
  import tc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Acceptance
  input  logic                       enable,
  input  logic [STAMP_BITS-1:0]      stamp,
  output logic                       accept,

  // Request port
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [47:0]                req_u,
  input  logic [47:0]                req_v,
  input  logic [2:0]                 req_slot,

  // Quad to the home, in compact tile form
  output logic                       quad_valid,
  output logic [STAMP_BITS-1:0]      quad_stamp,
  output logic [2:0]                 quad_slot,
  output logic [15:0]                quad_low,
  output logic [9:0]                 quad_column_tile,
  output logic [9:0]                 quad_row_tile,
  output logic [7:0]                 quad_column_offset,
  output logic [7:0]                 quad_row_offset,
  input  logic                       quad_ready,

  // Quads held here
  output logic [1:0]                 held_valid,
  output logic [1:0][STAMP_BITS-1:0] held_stamp,
  output logic                       empty,

  // Result from the home and return port
  input  logic                       result_valid,
  input  logic [255:0]               result_texel,
  output logic                       ret_valid,
  output logic [255:0]               ret_texel
);

  quad_t       head;
  quad_t       head_kept;
  quad_t       head_next;
  quad_t       spare;
  quad_t       spare_next;

  logic [3:0]  column_pick;
  logic [3:0]  row_pick;
  axis_t [3:0] column_window;
  axis_t [3:0] row_window;
  logic [15:0] low;

  logic head_valid;
  logic spare_valid;
  logic ready_q;

  logic take;
  logic head_free;
  logic head_valid_next;
  logic spare_valid_next;
  logic load_head;
  logic head_from_spare;
  logic load_new;

  // Tile form
  // The window is found here, on the request input ahead of the skid
  // entries, so that only the compact form crosses the hub strip. The axis
  // logic follows the port's input delay in the acceptance cycle.
  tc_quad_axis u_column (
    .coord  (req_u),
    .pick   (column_pick),
    .window (column_window)
  );

  tc_quad_axis u_row (
    .coord  (req_v),
    .pick   (row_pick),
    .window (row_window)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low[4*i +: 4] = {req_v[12*i +: 2], req_u[12*i +: 2]};
    end
  end

  assign accept    = req_valid & ready_q;
  assign take      = head_valid & quad_ready;
  assign head_free = ~head_valid | take;

  // Skid control
  // ready is high only while the spare entry is empty, so an accepted quad
  // always has a place even when the home does not take the head. The spare
  // entry loads every accepted quad, which keeps quad_ready off its enable.
  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    load_head        = 1'b0;
    head_from_spare  = 1'b0;
    if (head_free) begin
      if (spare_valid) begin
        head_valid_next  = 1'b1;
        spare_valid_next = 1'b0;
        load_head        = 1'b1;
        head_from_spare  = 1'b1;
      end else begin
        head_valid_next = accept;
        load_head       = accept;
      end
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_q     <= enable & ~spare_valid_next;
    end
  end

  // Skid entries
  // A new quad's window is chosen by its pick in the same AND-OR that
  // selects between the new quad and the kept entry, because the pick is
  // the last signal of the acceptance cycle.
  assign load_new = load_head & ~head_from_spare;

  always_comb begin
    head_kept = head_from_spare ? spare : head;

    head_next.stamp  = load_new ? stamp : head_kept.stamp;
    head_next.slot   = load_new ? req_slot : head_kept.slot;
    head_next.low    = load_new ? low : head_kept.low;
    head_next.column = choose_window(column_pick, column_window, load_new, head_kept.column);
    head_next.row    = choose_window(row_pick, row_window, load_new, head_kept.row);

    spare_next.stamp  = accept ? stamp : spare.stamp;
    spare_next.slot   = accept ? req_slot : spare.slot;
    spare_next.low    = accept ? low : spare.low;
    spare_next.column = choose_window(column_pick, column_window, accept, spare.column);
    spare_next.row    = choose_window(row_pick, row_window, accept, spare.row);
  end

  always_ff @(posedge clk) begin
    head  <= head_next;
    spare <= spare_next;
  end

  assign req_ready  = ready_q;
  assign quad_valid         = head_valid;
  assign quad_stamp         = head.stamp;
  assign quad_slot          = head.slot;
  assign quad_low           = head.low;
  assign quad_column_tile   = head.column.tile;
  assign quad_row_tile      = head.row.tile;
  assign quad_column_offset = head.column.offset;
  assign quad_row_offset    = head.row.offset;

  assign held_valid    = {spare_valid, head_valid};
  assign held_stamp[0] = head.stamp;
  assign held_stamp[1] = spare.stamp;
  assign empty         = ~head_valid & ~spare_valid;

  // Return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= result_valid;
    end
  end

  // Texels are undefined while ret_valid is low, so they load every cycle
  always_ff @(posedge clk) begin
    ret_texel <= result_texel;
  end

endmodule
