// ============================================================================
// tc_axi_master.sv : line reads from the four miss queues
// ============================================================================

module tc_axi_master
  import tc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Committed BASE, bits 31:5
  input  logic [7:0][26:0]            base,

  // Miss requests of the four banks
  input  logic [3:0]                  miss_valid,
  input  logic [3:0][LINE_BITS-1:0]   miss_line,
  input  logic [3:0][ENTRY_BITS-1:0]  miss_entry,
  output logic [3:0]                  miss_ack,

  // AXI4 read address
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  output logic [31:0]                 m_axi_araddr,
  output logic [4:0]                  m_axi_arid,

  // AXI4 read data
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,
  input  logic [127:0]                m_axi_rdata,
  input  logic [4:0]                  m_axi_rid,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,

  // Beats to the fill path
  output logic                        beat_valid,
  output logic [1:0]                  beat_bank,
  output logic [ENTRY_BITS-1:0]       beat_entry,
  output logic                        beat_last,
  output logic [127:0]                beat_data,
  input  logic                        beat_ready,

  // Lines answered with an error
  output logic                        error_event,
  output logic [26:0]                 error_addr,

  output logic                        reads_idle
);

  localparam int IDS = 32;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   id;
    logic         error;
    logic         last;
    logic         known;
  } beat_t;

  // Reads by ID {bank, entry}: taken from a miss queue until the last beat
  // reaches the bank, and open at the port from AR to the last R beat
  logic [IDS-1:0]       outstanding;
  logic [IDS-1:0]       port_open;
  logic [IDS-1:0]       line_error;
  logic [IDS-1:0][26:0] addr_table;

  // Miss choice
  logic [1:0] pointer;
  logic [3:0] eligible;
  logic       found;
  logic [1:0] chosen;
  logic       pick;
  logic [4:0] pick_id;

  // Miss stage
  logic                  stage_valid;
  logic [1:0]            stage_bank;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [LINE_BITS-1:0]  stage_line;
  logic                  stage_advance;

  // Base stage
  logic        base_valid;
  logic [26:0] base_value;
  logic [19:0] base_offset;
  logic [4:0]  base_id;
  logic        base_advance;
  logic        base_free;

  // Address stage
  logic        ar_valid_q;
  logic [26:0] ar_addr_q;
  logic [4:0]  ar_id_q;
  logic        ar_free;
  logic [26:0] line_addr;

  // Read data skid
  beat_t incoming;
  beat_t head;
  beat_t spare;
  logic  head_valid;
  logic  spare_valid;
  logic  r_ready_q;
  logic  push;
  logic  pop;
  logic  head_free;
  logic  head_valid_next;
  logic  spare_valid_next;
  logic  load_head;
  logic  head_from_spare;

  // Beat decision
  logic       known;
  logic       bad;
  logic       redo;
  logic       fire;
  logic       finish;

  // ==========================================================================
  // Miss choice, round robin
  // ==========================================================================

  // A request whose entry is still outstanding is the one already taken
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eligible[b] = miss_valid[b] & ~outstanding[{2'(b), miss_entry[b]}];
    end
  end

  always_comb begin
    logic [1:0] candidate;
    found  = 1'b0;
    chosen = pointer;
    for (int k = 3; k >= 0; k--) begin
      candidate = pointer + 2'(k);
      if (eligible[candidate]) begin
        found  = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign ar_free       = ~ar_valid_q | m_axi_arready;
  assign base_advance  = base_valid & ar_free;
  assign base_free     = ~base_valid | base_advance;
  assign stage_advance = stage_valid & base_free;
  assign pick          = found & (~stage_valid | stage_advance);
  assign pick_id       = {chosen, miss_entry[chosen]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer  <= '0;
      miss_ack <= '0;
    end else begin
      miss_ack <= '0;
      if (pick) begin
        pointer          <= chosen + 1'b1;
        miss_ack[chosen] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_bank  <= '0;
      stage_entry <= '0;
      stage_line  <= '0;
    end else if (pick) begin
      stage_valid <= 1'b1;
      stage_bank  <= chosen;
      stage_entry <= miss_entry[chosen];
      stage_line  <= miss_line[chosen];
    end else if (stage_advance) begin
      stage_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  // Line address BASE[slot] + 32 m, with m = {line[17:0], bank}. The slot's
  // BASE is chosen one stage ahead of the sum to keep the adder's path short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid  <= 1'b0;
      base_value  <= '0;
      base_offset <= '0;
      base_id     <= '0;
    end else if (stage_advance) begin
      base_valid  <= 1'b1;
      base_value  <= base[stage_line[20:18]];
      base_offset <= {stage_line[17:0], stage_bank};
      base_id     <= {stage_bank, stage_entry};
    end else if (base_advance) begin
      base_valid <= 1'b0;
    end
  end

  assign line_addr = base_value + {7'd0, base_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_addr_q  <= '0;
      ar_id_q    <= '0;
    end else if (base_advance) begin
      ar_valid_q <= 1'b1;
      ar_addr_q  <= line_addr;
      ar_id_q    <= base_id;
    end else if (m_axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  // Addresses of the reads in flight, for the error capture
  always_ff @(posedge clk) begin
    if (base_advance) begin
      addr_table[base_id] <= line_addr;
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_araddr  = {ar_addr_q, 5'd0};
  assign m_axi_arid    = ar_id_q;

  // ==========================================================================
  // Read data skid
  // ==========================================================================

  // A beat is judged at the port: one whose ID has no read open there is
  // marked and dropped, even if a read of that ID opens before it is passed on
  assign incoming  = '{data: m_axi_rdata, id: m_axi_rid, error: m_axi_rresp[1], last: m_axi_rlast,
                       known: port_open[m_axi_rid]};
  assign push      = m_axi_rvalid & r_ready_q;
  assign head_free = ~head_valid | pop;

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
        head_valid_next = push;
        load_head       = push;
      end
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      r_ready_q   <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      r_ready_q   <= ~spare_valid_next;
    end
  end

  // The spare entry loads every beat, which keeps fill_ready off its enable
  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= head_from_spare ? spare : incoming;
    end
    if (push) begin
      spare <= incoming;
    end
  end

  assign m_axi_rready = r_ready_q;

  // ==========================================================================
  // Beats to the banks
  // ==========================================================================

  // A line is zero when either beat is in error. When only the last beat is,
  // beat 0 has already gone out with data, so a zero beat 0 is sent again
  // before the zero beat 1.
  assign known = head.known;
  assign bad   = line_error[head.id] | head.error;
  assign redo  = head.last & head.error & ~line_error[head.id];

  assign beat_valid = head_valid & known;
  assign beat_bank  = head.id[4:3];
  assign beat_entry = head.id[2:0];
  assign beat_last  = head.last & ~redo;
  assign beat_data  = bad ? 128'd0 : head.data;

  assign fire   = beat_valid & beat_ready;
  assign finish = fire & head.last & ~redo;

  assign pop = head_valid & (~known | (fire & ~redo));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      port_open   <= '0;
      line_error  <= '0;
    end else begin
      if (pick) begin
        outstanding[pick_id] <= 1'b1;
      end
      if (ar_valid_q && m_axi_arready) begin
        port_open[ar_id_q] <= 1'b1;
      end
      if (push && m_axi_rlast && port_open[m_axi_rid]) begin
        port_open[m_axi_rid] <= 1'b0;
      end
      if (finish) begin
        outstanding[head.id] <= 1'b0;
        line_error[head.id]  <= 1'b0;
      end else if (fire && head.error) begin
        line_error[head.id] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Error capture
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event <= 1'b0;
      error_addr  <= '0;
    end else begin
      error_event <= finish & bad;
      if (finish && bad) begin
        error_addr <= addr_table[head.id];
      end
    end
  end

  assign reads_idle = ~|outstanding & ~error_event;

endmodule
