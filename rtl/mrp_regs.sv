// ============================================================================
// mrp_regs.sv  AXI4-Lite registers and job queue
// ============================================================================

module mrp_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axil_phase,
  input  logic        axil_port_reset,
  input  logic        axil_reset,
  input  logic        core_port_reset,
  input  logic        core_reset,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [23:0] job_count,
  output logic [15:0] job_tag,

  input  logic        front_busy,
  input  logic        engine_busy,
  input  logic        pass1_error,
  input  logic        pass2_error,
  input  logic        done_valid,
  input  logic [15:0] done_tag,
  input  logic [1:0]  done_error
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0]  INDEX_ID         = 6'h00;
  localparam logic [5:0]  INDEX_JOB_COUNT  = 6'h01;
  localparam logic [5:0]  INDEX_JOB_TAG    = 6'h02;
  localparam logic [5:0]  INDEX_START      = 6'h03;
  localparam logic [5:0]  INDEX_STATUS     = 6'h04;
  localparam logic [5:0]  INDEX_ERROR      = 6'h05;
  localparam logic [5:0]  INDEX_DONE_COUNT = 6'h06;
  localparam logic [5:0]  INDEX_LAST_TAG   = 6'h07;

  localparam logic [31:0] ID_VALUE         = 32'h4D52_5001;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // ==========================================================================
  // Port input registers
  // ==========================================================================

  logic        aw_valid_in;
  logic        w_valid_in;
  logic        ar_valid_in;
  logic [5:0]  aw_index_in;
  logic [31:0] w_data_in;
  logic [3:0]  w_strb_in;
  logic [5:0]  ar_index_in;

  logic        write_ready;
  logic        write_taken;
  logic        read_ready;
  logic        read_taken;
  logic        write_response_valid;
  logic [1:0]  write_response;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  always_ff @(posedge axi_clk) begin
    if (axil_port_reset) begin
      aw_valid_in <= 1'b0;
      w_valid_in  <= 1'b0;
      ar_valid_in <= 1'b0;
    end else begin
      aw_valid_in <= axil_awvalid;
      w_valid_in  <= axil_wvalid;
      ar_valid_in <= axil_arvalid;
    end
  end

  // Address and data load only on the handshake edge. Address bits 1:0 are
  // ignored, as every register is a whole word.
  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      aw_index_in <= axil_awaddr[7:2];
      w_data_in   <= axil_wdata;
      w_strb_in   <= axil_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_ready) begin
      ar_index_in <= axil_araddr[7:2];
    end
  end

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // A ready is raised only after the registered valid is seen, for one
  // cycle, so the valid is certain to be held on the edge that takes it.
  // The sampled valid of the taken transfer is ignored for one cycle after.
  always_ff @(posedge axi_clk) begin
    if (axil_port_reset) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= aw_valid_in & w_valid_in & ~write_ready & ~write_taken & ~write_response_valid;
      read_ready  <= ar_valid_in & ~read_ready & ~read_taken & ~read_data_valid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      write_taken <= 1'b0;
      read_taken  <= 1'b0;
    end else begin
      write_taken <= write_ready;
      read_taken  <= read_ready;
    end
  end

  assign axil_awready = write_ready;
  assign axil_wready  = write_ready;
  assign axil_arready = read_ready;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic [5:0]  write_index;
  logic        write_mapped;
  logic        write_read_only;
  logic        start_request;
  logic        start_refused;
  logic        start_accept;
  logic        write_error;

  logic [23:0] job_count_register;
  logic [15:0] job_tag_register;
  logic [2:0]  error_flags;
  logic [31:0] done_count;
  logic [15:0] last_tag;
  logic [1:0]  last_error;

  logic        queue_full;
  logic [1:0]  queue_entries;

  assign write_index     = aw_index_in;
  assign write_mapped    = write_index < 6'd8;
  assign write_read_only = (write_index == INDEX_ID)
                         | (write_index == INDEX_STATUS)
                         | (write_index == INDEX_DONE_COUNT)
                         | (write_index == INDEX_LAST_TAG);

  // A START is taken into a core-domain stage, with the job's count and tag,
  // at the clk edge after its transfer, and is judged and queued at the next
  // clk edge. In operation that is the axi_clk edge that loads its response.
  // A transfer edge is an edge that axil_phase marks, so the stage takes a
  // START only in the cycle after an edge with the phase high before it. A
  // START transferred at the last edges before an AXI reset clears the
  // registers is therefore queued all the same, while a handshake that the
  // open AXI clock gate adds at an unmarked edge is not taken.
  logic        phase_before;
  logic        start_take;
  logic        start_stage;
  logic [23:0] start_count;
  logic [15:0] start_tag;

  always_ff @(posedge clk) begin
    phase_before <= axil_phase;
    start_stage  <= start_take;
  end

  assign start_take = write_taken & phase_before & (write_index == INDEX_START) & w_strb_in[0] & w_data_in[0];

  always_ff @(posedge clk) begin
    if (start_take) begin
      start_count <= job_count_register;
      start_tag   <= job_tag_register;
    end
  end

  assign start_request = start_stage;
  assign start_refused = start_request & (queue_full | core_port_reset | (start_count == 24'd0));
  assign start_accept  = start_request & ~start_refused;
  assign write_error   = ~write_mapped | write_read_only | start_refused;

  // ==========================================================================
  // Write response
  // ==========================================================================

  // BREADY and RREADY feed the valid registers directly rather than through
  // an input register, because a registered copy would let a held ready take
  // the same response twice.

  always_ff @(posedge axi_clk) begin
    if (axil_port_reset) begin
      write_response_valid <= 1'b0;
    end else if (write_taken) begin
      write_response_valid <= 1'b1;
    end else if (axil_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      write_response <= RESP_OKAY;
    end else if (write_taken) begin
      write_response <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign axil_bvalid = write_response_valid;
  assign axil_bresp  = write_response;

  // ==========================================================================
  // Core-domain event capture
  // ==========================================================================

  // Pulses of one core cycle are held until the next AXI clock edge, which
  // follows every core cycle with the phase high and every cycle of an AXI
  // reset. Events during an AXI reset are dropped with the registers.
  logic        axi_edge_next;
  logic        pass1_pending;
  logic        pass2_pending;
  logic        done_pending;
  logic [15:0] done_pending_tag;
  logic [1:0]  done_pending_error;

  assign axi_edge_next = axil_phase | axil_port_reset;

  always_ff @(posedge clk) begin
    if (axi_edge_next) begin
      pass1_pending <= 1'b0;
      pass2_pending <= 1'b0;
      done_pending  <= 1'b0;
    end else begin
      pass1_pending <= pass1_pending | pass1_error;
      pass2_pending <= pass2_pending | pass2_error;
      done_pending  <= done_pending | done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      done_pending_tag   <= done_tag;
      done_pending_error <= done_error;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic       write_job_count;
  logic       write_job_tag;
  logic       write_error_flags;
  logic [2:0] error_clear;
  logic [2:0] error_set;
  logic [1:0] done_increment;

  assign write_job_count   = write_taken & (write_index == INDEX_JOB_COUNT);
  assign write_job_tag     = write_taken & (write_index == INDEX_JOB_TAG);
  assign write_error_flags = write_taken & (write_index == INDEX_ERROR) & w_strb_in[0];

  assign error_clear    = write_error_flags ? w_data_in[2:0] : 3'b000;
  assign error_set      = {start_refused, pass2_error | pass2_pending, pass1_error | pass1_pending};
  assign done_increment = {1'b0, done_valid} + {1'b0, done_pending};

  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      job_count_register <= 24'd0;
    end else if (write_job_count) begin
      for (int i = 0; i < 3; i++) begin
        if (w_strb_in[i]) begin
          job_count_register[8*i +: 8] <= w_data_in[8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      job_tag_register <= 16'd0;
    end else if (write_job_tag) begin
      for (int i = 0; i < 2; i++) begin
        if (w_strb_in[i]) begin
          job_tag_register[8*i +: 8] <= w_data_in[8*i +: 8];
        end
      end
    end
  end

  // A new event wins over a clear on the same edge
  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      error_flags <= 3'b000;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      done_count <= 32'd0;
    end else begin
      done_count <= done_count + {30'd0, done_increment};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      last_tag   <= 16'd0;
      last_error <= 2'b00;
    end else if (done_valid) begin
      last_tag   <= done_tag;
      last_error <= done_error;
    end else if (done_pending) begin
      last_tag   <= done_pending_tag;
      last_error <= done_pending_error;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  logic [31:0] read_value;
  logic        read_mapped;

  assign read_mapped = ar_index_in < 6'd8;

  always_comb begin
    case (ar_index_in)
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_JOB_COUNT:  read_value = {8'd0, job_count_register};
      INDEX_JOB_TAG:    read_value = {16'd0, job_tag_register};
      INDEX_STATUS:     read_value = {23'd0, core_port_reset, 3'd0, queue_entries, queue_full, engine_busy, front_busy};
      INDEX_ERROR:      read_value = {29'd0, error_flags};
      INDEX_DONE_COUNT: read_value = done_count;
      INDEX_LAST_TAG:   read_value = {last_error, 14'd0, last_tag};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axil_port_reset) begin
      read_data_valid <= 1'b0;
    end else if (read_taken) begin
      read_data_valid <= 1'b1;
    end else if (axil_rready) begin
      read_data_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axil_reset) begin
      read_data     <= 32'd0;
      read_response <= RESP_OKAY;
    end else if (read_taken) begin
      read_data     <= read_value;
      read_response <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign axil_rvalid = read_data_valid;
  assign axil_rdata  = read_data;
  assign axil_rresp  = read_response;

  // ==========================================================================
  // Job queue
  // ==========================================================================

  // The push lands on the second clk edge after the START's transfer, which
  // in operation is the axi_clk edge that loads its OKAY response.
  logic        queue_push;
  logic        queue_pop;
  logic        head_valid;
  logic        tail_valid;
  logic [23:0] tail_count;
  logic [15:0] tail_tag;

  assign queue_push    = start_accept;
  assign queue_pop     = head_valid & job_ready;
  assign queue_full    = tail_valid;
  assign queue_entries = {tail_valid, head_valid & ~tail_valid};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= queue_push | tail_valid | (head_valid & ~queue_pop);
      tail_valid <= queue_push ? (head_valid & ~queue_pop) : (tail_valid & ~queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push & (~head_valid | queue_pop)) begin
      job_count <= start_count;
      job_tag   <= start_tag;
    end else if (queue_pop) begin
      job_count <= tail_count;
      job_tag   <= tail_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push & head_valid & ~queue_pop) begin
      tail_count <= start_count;
      tail_tag   <= start_tag;
    end
  end

  assign job_valid = head_valid;

endmodule
