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

  // Quad to the home
  output logic                       quad_valid,
  output logic [47:0]                quad_u,
  output logic [47:0]                quad_v,
  output logic [2:0]                 quad_slot,
  output logic [STAMP_BITS-1:0]      quad_stamp,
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

  typedef struct packed {
    logic [47:0]           u;
    logic [47:0]           v;
    logic [2:0]            slot;
    logic [STAMP_BITS-1:0] stamp;
  } quad_t;

  quad_t incoming;
  quad_t head;
  quad_t spare;

  logic head_valid;
  logic spare_valid;
  logic ready_q;

  logic take;
  logic head_free;
  logic head_valid_next;
  logic spare_valid_next;
  logic load_head;
  logic head_from_spare;

  assign incoming = '{u: req_u, v: req_v, slot: req_slot, stamp: stamp};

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
  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= head_from_spare ? spare : incoming;
    end
    if (accept) begin
      spare <= incoming;
    end
  end

  assign req_ready  = ready_q;
  assign quad_valid = head_valid;
  assign quad_u     = head.u;
  assign quad_v     = head.v;
  assign quad_slot  = head.slot;
  assign quad_stamp = head.stamp;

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
