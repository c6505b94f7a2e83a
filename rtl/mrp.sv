// ============================================================================
// mrp.sv  Heilbronn-MRP Morton-key radix partitioning engine
// ============================================================================

module mrp #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_axil_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_keep,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_keep,
  output logic         out_last,
  output logic         out_spill,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_phase
);

  localparam int READ_LATENCY = 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       core_port_reset;
  logic       core_reset;
  logic       axil_port_reset;
  logic       axil_reset;
  logic       axi_clk;
  logic       clk_front;
  logic       clk_engine;
  logic       clk_sorter;
  logic [1:0] clk_bank;
  logic       clk_queue;

  logic       front_enable;
  logic       engine_enable;
  logic       sorter_enable;
  logic [1:0] bank_enable;
  logic       queue_enable;

  mrp_clocks u_clocks (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_axil_n      (rst_axil_n),
    .scan_en         (scan_en),
    .front_enable    (front_enable),
    .engine_enable   (engine_enable),
    .sorter_enable   (sorter_enable),
    .bank_enable     (bank_enable),
    .queue_enable    (queue_enable),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .axil_port_reset (axil_port_reset),
    .axil_reset      (axil_reset),
    .axi_clk         (axi_clk),
    .axil_phase      (axil_phase),
    .clk_front       (clk_front),
    .clk_engine      (clk_engine),
    .clk_sorter      (clk_sorter),
    .clk_bank        (clk_bank),
    .clk_queue       (clk_queue)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register interface and job queue
  // --------------------------------------------------------------------------

  logic        job_valid;
  logic        job_ready;
  logic [23:0] job_count;
  logic [15:0] job_tag;
  logic        front_active;
  logic        engine_active;
  logic        engine_busy;
  logic        status_busy;
  logic        completion_valid;
  logic [15:0] completion_tag;
  logic [1:0]  completion_error;

  mrp_regs u_regs (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .axil_phase      (axil_phase),
    .axil_port_reset (axil_port_reset),
    .axil_reset      (axil_reset),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_count       (job_count),
    .job_tag         (job_tag),
    .front_busy      (front_active),
    .engine_busy     (status_busy),
    .pass1_error     (completion_valid & completion_error[0]),
    .pass2_error     (completion_valid & completion_error[1]),
    .done_valid      (completion_valid),
    .done_tag        (completion_tag),
    .done_error      (completion_error)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic         chunk_valid;
  logic         chunk_ready;
  logic [15:0]  chunk_tag;
  logic [23:0]  chunk_job_count;
  logic [12:0]  chunk_index;
  logic [11:0]  chunk_count;
  logic         chunk_first;
  logic         chunk_last;
  logic         chunk_spill;
  logic         chunk_unsplit;
  logic [1:0]   chunk_error;
  logic         rec_valid;
  logic         rec_ready;
  logic [1:0]   rec_keep;
  logic [127:0] rec_data;
  logic         rec_last;
  logic         rec_error;

  mrp_front u_front (
    .clk             (clk_front),
    .reset           (core_reset),
    .port_reset      (core_port_reset),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_keep         (in_keep),
    .in_last         (in_last),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_count       (job_count),
    .job_tag         (job_tag),
    .chunk_valid     (chunk_valid),
    .chunk_ready     (chunk_ready),
    .chunk_tag       (chunk_tag),
    .chunk_job_count (chunk_job_count),
    .chunk_index     (chunk_index),
    .chunk_count     (chunk_count),
    .chunk_first     (chunk_first),
    .chunk_last      (chunk_last),
    .chunk_spill     (chunk_spill),
    .chunk_unsplit   (chunk_unsplit),
    .chunk_error     (chunk_error),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_keep        (rec_keep),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .rec_error       (rec_error),
    .active          (front_active),
    .error_pass1     (),
    .error_pass2     ()
  );

  // --------------------------------------------------------------------------
  // Partition engine
  // --------------------------------------------------------------------------

  logic         run_valid;
  logic         run_ready;
  logic [1:0]   run_kind;
  logic         run_buffer;
  logic [10:0]  run_start;
  logic [11:0]  run_count;
  logic [15:0]  run_tag;
  logic [12:0]  run_chunk;
  logic [3:0]   run_bin;
  logic [1:0]   run_error;
  logic         run_unsplit;
  logic [23:0]  run_job_count;
  logic         srt_req_valid;
  logic         srt_req_buffer;
  logic [10:0]  srt_req_index;
  logic         srt_req_two;
  logic [1:0]   srt_req_grant;
  logic [1:0]   srt_ret_valid;
  logic [127:0] srt_ret_data;
  logic         srt_reading;

  mrp_engine #(
    .LANES        (LANES),
    .READ_LATENCY (READ_LATENCY)
  ) u_engine (
    .clk                (clk_engine),
    .reset              (core_reset),
    .bank_clk           (clk_bank),
    .queue_clk          (clk_queue),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_tag          (chunk_tag),
    .chunk_job_count    (chunk_job_count),
    .chunk_index        (chunk_index),
    .chunk_count        (chunk_count),
    .chunk_first        (chunk_first),
    .chunk_last         (chunk_last),
    .chunk_spill        (chunk_spill),
    .chunk_unsplit      (chunk_unsplit),
    .chunk_error        (chunk_error),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_keep           (rec_keep),
    .rec_data           (rec_data),
    .rec_last           (rec_last),
    .rec_error          (rec_error),
    .run_valid          (run_valid),
    .run_ready          (run_ready),
    .run_kind           (run_kind),
    .run_buffer         (run_buffer),
    .run_start          (run_start),
    .run_count          (run_count),
    .run_tag            (run_tag),
    .run_chunk          (run_chunk),
    .run_bin            (run_bin),
    .run_error          (run_error),
    .run_unsplit        (run_unsplit),
    .run_job_count      (run_job_count),
    .srt_req_valid      (srt_req_valid),
    .srt_req_buffer     (srt_req_buffer),
    .srt_req_index      (srt_req_index),
    .srt_req_two        (srt_req_two),
    .srt_req_grant      (srt_req_grant),
    .srt_ret_valid      (srt_ret_valid),
    .srt_ret_data       (srt_ret_data),
    .srt_reading        (srt_reading),
    .bank_clock_enable  (bank_enable),
    .queue_clock_enable (queue_enable),
    .active             (engine_active),
    .busy               (engine_busy)
  );

  // --------------------------------------------------------------------------
  // Sorter and east links
  // --------------------------------------------------------------------------

  logic         sorter_active;
  logic         link_active;
  logic         stream_valid;
  logic         stream_ready;
  logic         stream_descriptor;
  logic [127:0] stream_data;
  logic [1:0]   stream_keep;
  logic         stream_last;
  logic         stream_spill;

  mrp_sorter #(
    .READ_LATENCY (READ_LATENCY)
  ) u_sorter (
    .clk               (clk_sorter),
    .reset             (core_reset),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_kind          (run_kind),
    .run_buffer        (run_buffer),
    .run_start         (run_start),
    .run_count         (run_count),
    .run_tag           (run_tag),
    .run_chunk         (run_chunk),
    .run_bin           (run_bin),
    .run_error         (run_error),
    .run_unsplit       (run_unsplit),
    .run_job_count     (run_job_count),
    .srt_req_valid     (srt_req_valid),
    .srt_req_buffer    (srt_req_buffer),
    .srt_req_index     (srt_req_index),
    .srt_req_two       (srt_req_two),
    .srt_req_grant     (srt_req_grant),
    .srt_ret_valid     (srt_ret_valid),
    .srt_ret_data      (srt_ret_data),
    .srt_reading       (srt_reading),
    .stream_valid      (stream_valid),
    .stream_ready      (stream_ready),
    .stream_descriptor (stream_descriptor),
    .stream_data       (stream_data),
    .stream_keep       (stream_keep),
    .stream_last       (stream_last),
    .stream_spill      (stream_spill),
    .active            (sorter_active)
  );

  mrp_out_link u_out_link (
    .clk               (clk_sorter),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .stream_valid      (stream_valid),
    .stream_ready      (stream_ready),
    .stream_descriptor (stream_descriptor),
    .stream_data       (stream_data),
    .stream_keep       (stream_keep),
    .stream_last       (stream_last),
    .stream_spill      (stream_spill),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_spill         (out_spill),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .completion_valid  (completion_valid),
    .completion_tag    (completion_tag),
    .completion_error  (completion_error),
    .active            (link_active)
  );

  // --------------------------------------------------------------------------
  // Unit clock enables
  // --------------------------------------------------------------------------

  // A unit's clock runs while it is busy or while a neighbour offers it work.
  // The engine also runs while the sorter still has reads in flight, because
  // the grants and the read returns come from the engine.
  //
  // The unit gates sit near the clock root, some 400 ps ahead of the
  // registers, so a unit's busy term reaches its gate through a register on
  // the free clock. The register holds the last cycle's busy and offers, which
  // keeps the gate open for every cycle that the direct terms would: an idle
  // unit with no offer stays idle, so busy can only rise after an offer has
  // opened the gate.
  logic front_offer;
  logic engine_offer;
  logic sorter_offer;
  logic front_busy_q;
  logic engine_busy_q;
  logic sorter_busy_q;

  assign front_offer  = job_valid;
  assign engine_offer = chunk_valid | rec_valid | srt_reading | srt_req_valid;
  assign sorter_offer = run_valid | link_active;

  always_ff @(posedge clk) begin
    front_busy_q  <= front_active | front_offer;
    engine_busy_q <= engine_active | engine_offer;
    sorter_busy_q <= sorter_active | sorter_offer;
  end

  // STATUS bit 1 holds while the scheduler has a job's levels or run entries,
  // and while the sorter or the output link holds its records or its
  // completion descriptor, as the sorter's registered busy term gives them.
  assign status_busy = engine_busy | sorter_busy_q;

  assign front_enable  = front_busy_q | front_offer;
  assign engine_enable = engine_busy_q | engine_offer;
  assign sorter_enable = sorter_busy_q | sorter_offer;

endmodule
