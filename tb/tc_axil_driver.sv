// ============================================================================
// tc_axil_driver.sv : AXI4-Lite master for the register port
// ============================================================================

`timescale 1ns/1ps

module tc_axil_driver (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import tc_tb_pkg::*;

  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } write_t;

  // --------------------------------------------------------------------------
  // Settings and state
  // --------------------------------------------------------------------------

  int          ready_pct     = 75;
  int          write_timeout = 40000;
  int          read_timeout  = 400;

  write_t      write_queue [$];
  int          writes_posted = '0;
  int          writes_done   = '0;
  int          resets        = '0;

  logic        write_active = '0;
  logic        aw_pending   = '0;
  logic        w_pending    = '0;
  int          aw_delay     = '0;
  int          w_delay      = '0;

  logic        read_busy    = '0;
  logic        read_request = '0;
  logic        read_active  = '0;
  logic        read_done    = '0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_result  = '0;

  // Handshake counts since the last register reset
  int          aw_count    = '0;
  int          w_count     = '0;
  int          b_count     = '0;
  int          b_seen      = '0;
  int          ar_count    = '0;
  int          r_count     = '0;
  logic        b_waiting   = '0;
  logic        r_waiting   = '0;
  logic [31:0] r_held      = '0;
  logic        reset_fell  = '0;
  int          reset_edges = '0;

  task automatic abort();
    write_queue.delete();
    writes_done  = writes_posted;
    write_active = 1'b0;
    aw_pending   = 1'b0;
    w_pending    = 1'b0;
    read_request = 1'b0;
    read_active  = 1'b0;
    read_done    = 1'b1;
    aw_count     = 0;
    w_count      = 0;
    b_count      = 0;
    b_seen       = 0;
    ar_count     = 0;
    r_count      = 0;
    b_waiting    = 1'b0;
    r_waiting    = 1'b0;
    awvalid      = 1'b0;
    wvalid       = 1'b0;
    arvalid      = 1'b0;
    bready       = 1'b0;
    rready       = 1'b0;
  endtask

  initial begin
    awaddr      = '0;
    wdata       = '0;
    wstrb       = '0;
    araddr      = '0;
    read_busy   = 1'b0;
    read_result = '0;
    abort();
  end

  // The master drops its valids as soon as the reset is asserted
  always @(negedge cfg_rst_n) begin
    resets++;
    reset_fell = 1'b1;
    abort();
  end

  // --------------------------------------------------------------------------
  // Sample at the edge, drive after it
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        if (reset_fell || reset_edges > 0)
          assert (awready === 1'b0 && wready === 1'b0 && bvalid === 1'b0 &&
                  arready === 1'b0 && rvalid === 1'b0)
            else fail("AXI4-Lite ready or valid high during register reset");
        reset_edges++;
        reset_fell = 1'b0;
        abort();
      end else begin
        reset_edges = 0;
        sample();
      end
      #(drive_delay);
      if (cfg_rst_n)
        drive();
    end
  end

  task automatic sample();
    logic aw_hs;
    logic w_hs;
    logic b_hs;
    logic ar_hs;
    logic r_hs;

    assert (!$isunknown({awready, wready, bvalid, arready, rvalid}))
      else fail("AXI4-Lite ready or valid unknown");

    aw_hs = awvalid && awready === 1'b1;
    w_hs  = wvalid && wready === 1'b1;
    b_hs  = bvalid === 1'b1 && bready;
    ar_hs = arvalid && arready === 1'b1;
    r_hs  = rvalid === 1'b1 && rready;

    // Responses stay until taken
    if (b_waiting)
      assert (bvalid === 1'b1)
        else fail("BVALID fell before BREADY");
    if (r_waiting)
      assert (rvalid === 1'b1 && rdata === r_held)
        else fail("RVALID fell or RDATA changed before RREADY");

    // A write is open from its acceptance until its response is seen
    if (bvalid === 1'b1) begin
      assert (aw_count > b_count && w_count > b_count)
        else fail("BVALID without an accepted write");
      if (b_seen == b_count && aw_count > b_count)
        b_seen = b_count + 1;
    end
    if (aw_hs) begin
      assert (aw_count == b_seen)
        else fail("write address accepted while an earlier write had no response");
      aw_count++;
      aw_pending = 1'b0;
    end
    if (w_hs) begin
      assert (w_count == b_seen)
        else fail("write data accepted while an earlier write had no response");
      w_count++;
      w_pending = 1'b0;
    end
    if (b_hs) begin
      assert (bresp === 2'b00)
        else fail($sformatf("BRESP %b", bresp));
      b_count++;
      writes_done++;
    end
    b_waiting = bvalid === 1'b1 && !bready;

    if (rvalid === 1'b1)
      assert (ar_count > r_count)
        else fail("RVALID without an accepted read");
    if (ar_hs) begin
      ar_count++;
      read_active = 1'b1;
    end
    if (r_hs) begin
      assert (rresp === 2'b00)
        else fail($sformatf("RRESP %b", rresp));
      assert (!$isunknown(rdata))
        else fail("RDATA unknown");
      r_count++;
      read_result = rdata;
      read_active = 1'b0;
      read_done   = 1'b1;
    end
    r_waiting = rvalid === 1'b1 && !rready;
    r_held    = rdata;
  endtask

  task automatic drive();
    write_t next;

    // Write channels, address and data in any order
    if (write_active && !aw_pending && !w_pending)
      write_active = 1'b0;
    if (!write_active && write_queue.size() > 0) begin
      next = write_queue.pop_front();
      write_active = 1'b1;
      aw_pending   = 1'b1;
      w_pending    = 1'b1;
      awaddr       = next.addr;
      wdata        = next.data;
      wstrb        = next.strb;
      case (random_range(0, 2))
        0: begin aw_delay = 0; w_delay = 0; end
        1: begin aw_delay = 0; w_delay = random_range(1, 3); end
        default: begin aw_delay = random_range(1, 3); w_delay = 0; end
      endcase
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (aw_pending) begin
      if (aw_delay > 0)
        aw_delay--;
      else
        awvalid = 1'b1;
    end
    if (w_pending) begin
      if (w_delay > 0)
        w_delay--;
      else
        wvalid = 1'b1;
    end
    bready = chance(ready_pct);

    // Read channels
    if (read_active)
      arvalid = 1'b0;
    if (read_request && !read_active) begin
      read_request = 1'b0;
      arvalid      = 1'b1;
      araddr       = read_address;
    end
    rready = chance(ready_pct);
  endtask

  // --------------------------------------------------------------------------
  // Calls for the tests
  // --------------------------------------------------------------------------

  task automatic write_post(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    write_t w;
    w.addr = addr;
    w.data = data;
    w.strb = strb;
    write_queue.push_back(w);
    writes_posted++;
  endtask

  // Returns 0 when a register reset cut the write off
  task automatic write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output bit completed, input bit now = 1'b0);
    int ticket;
    int reset_mark;
    int waited;
    ticket     = writes_posted;
    reset_mark = resets;
    if (now && !write_active && write_queue.size() == 0) begin
      writes_posted++;
      write_active = 1'b1;
      aw_pending   = 1'b1;
      w_pending    = 1'b1;
      aw_delay     = 0;
      w_delay      = 0;
      awaddr       = addr;
      wdata        = data;
      wstrb        = strb;
      awvalid      = 1'b1;
      wvalid       = 1'b1;
    end else begin
      write_post(addr, data, strb);
    end
    waited = 0;
    while (writes_done <= ticket) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > write_timeout) begin
        fail($sformatf("no write response for %h within %0d cycles", addr, write_timeout));
        abort();
      end
    end
    completed = resets == reset_mark;
  endtask

  task automatic wait_writes();
    int waited;
    waited = 0;
    while (writes_done < writes_posted) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > write_timeout) begin
        fail("posted writes got no response");
        abort();
      end
    end
  endtask

  // With now set, the request is presented at the call, which must then
  // fall between two edges (used in the first cycle after a reset)
  task automatic read(input logic [7:0] addr, output logic [31:0] data, output bit completed,
                      input bit now = 1'b0);
    int reset_mark;
    int waited;
    if (read_busy)
      now = 1'b0;
    while (read_busy)
      @(posedge cfg_clk);
    read_busy    = 1'b1;
    reset_mark   = resets;
    read_address = addr;
    read_done    = 1'b0;
    if (now && !read_active) begin
      arvalid = 1'b1;
      araddr  = addr;
    end else begin
      read_request = 1'b1;
    end
    waited = 0;
    while (!read_done) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > read_timeout) begin
        fail($sformatf("no read response for %h within %0d cycles", addr, read_timeout));
        abort();
      end
    end
    data      = read_result;
    completed = resets == reset_mark;
    read_busy = 1'b0;
  endtask

endmodule
