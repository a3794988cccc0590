// ============================================================================
// tc_home_window.sv : replay window storage and its read queue
// ============================================================================

module tc_home_window #(
  parameter int WIDTH = 81
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // One access per cycle, write or read
  input  logic             write,
  input  logic [5:0]       write_entry,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  input  logic [5:0]       read_entry,
  output logic             read_room,

  // Quads read back, oldest first
  input  logic             flush,
  input  logic             take,
  output logic             replay_valid,
  output logic             replay_select,
  output logic [5:0]       replay_entry,
  output logic [WIDTH-1:0] replay_data,
  output logic             busy
);

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [127:0] stored;
  logic [127:0] fetched;
  logic [5:0]   address;

  assign stored  = {{(128-WIDTH){1'b0}}, write_data};
  assign address = write ? write_entry : read_entry;

  tc_sram_64x64 u_low (
    .clk       (clk),
    .test_mode (test_mode),
    .read      (read),
    .write     (write),
    .addr      (address),
    .wdata     (stored[63:0]),
    .wmask     ({64{1'b1}}),
    .rdata     (fetched[63:0])
  );

  tc_sram_64x64 u_high (
    .clk       (clk),
    .test_mode (test_mode),
    .read      (read),
    .write     (write),
    .addr      (address),
    .wdata     (stored[127:64]),
    .wmask     ({64{1'b1}}),
    .rdata     (fetched[127:64])
  );

  // ==========================================================================
  // Read queue
  // ==========================================================================

  // A read issued in cycle c is captured at the SRAM pins at the end of
  // cycle c+1. The pin register is written only through its clock gate so
  // that nothing sits between the macro outputs and its D pins.

  logic             reading;
  logic [5:0]       reading_entry;
  logic             pin_valid;
  logic             pin_next;
  logic [5:0]       pin_entry;
  logic [WIDTH-1:0] pin_data;
  logic             hold_valid;
  logic             hold_next;
  logic             hold_select;
  logic [5:0]       hold_entry;
  logic [WIDTH-1:0] hold_data;
  logic             pin_clk;
  logic             hold_clk;
  logic             take_hold;
  logic             take_pin;
  logic             hold_load;

  assign take_hold = take & hold_valid;
  assign take_pin  = take & ~hold_valid & pin_valid;
  assign hold_load = pin_valid & ~take_pin & (~hold_valid | take_hold);

  always_comb begin
    pin_next  = pin_valid;
    hold_next = hold_valid;
    if (flush) begin
      pin_next  = 1'b0;
      hold_next = 1'b0;
    end else begin
      if (reading) begin
        pin_next = 1'b1;
      end else if (take_pin | hold_load) begin
        pin_next = 1'b0;
      end
      if (hold_load) begin
        hold_next = 1'b1;
      end else if (take_hold) begin
        hold_next = 1'b0;
      end
    end
  end

  // hold_select and replay_select copy the valid bits for the data
  // selects, which drive a whole quad, so that the control logic does not
  // wait behind their buffer trees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      reading_entry <= '0;
      pin_valid     <= 1'b0;
      pin_entry     <= '0;
      hold_valid    <= 1'b0;
      hold_select   <= 1'b0;
      hold_entry    <= '0;
      replay_select <= 1'b0;
    end else begin
      pin_valid     <= pin_next;
      hold_valid    <= hold_next;
      hold_select   <= hold_next;
      replay_select <= pin_next | hold_next;

      if (flush) begin
        reading <= 1'b0;
      end else begin
        reading <= read;
        if (read) begin
          reading_entry <= read_entry;
        end
        if (reading) begin
          pin_entry <= reading_entry;
        end
        if (hold_load) begin
          hold_entry <= pin_entry;
        end
      end
    end
  end

  tc_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (reading),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  tc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= fetched[WIDTH-1:0];
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= pin_data;
  end

  // Room for one more read while at most one quad is queued
  assign read_room    = ({1'b0, reading} + {1'b0, pin_valid} + {1'b0, hold_valid}) <= 2'd1;
  assign replay_valid = hold_valid | pin_valid;
  assign replay_entry = hold_valid ? hold_entry : pin_entry;
  assign replay_data  = hold_select ? hold_data : pin_data;
  assign busy         = reading | pin_valid | hold_valid;

endmodule
