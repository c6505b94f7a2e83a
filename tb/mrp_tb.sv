// ============================================================================
// mrp_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module mrp_tb;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================
  localparam int     JOB_DEPTH    = 256;
  localparam int     BEAT_DEPTH   = 65536;
  localparam int     EXPECT_DEPTH = 65536;
  localparam int     GROUP_DEPTH  = 4096;
  localparam int     ERROR_LIMIT  = 20;
  localparam int     AXI_TIMEOUT  = 2000;
  localparam longint STALL_LIMIT  = 40000;

  // Reset timing, in rising clk edges after a reset input changes
  localparam longint LAST_TRANSFER_EDGE = 3;
  localparam longint PHASE_LOW_EDGE     = 3;
  localparam longint LOGIC_CLEAR_EDGE   = 4;
  localparam longint CORE_RELEASE_EDGE  = 4;
  localparam longint PHASE_HIGH_EDGE    = 4;
  localparam longint AXIL_RELEASE_EDGE  = 5;
  localparam longint AXIL_FIRST_EDGE    = 9;
  localparam longint REFUSED_LAST_EDGE  = 1;
  localparam longint START_OKAY_EDGE    = 2;
  localparam longint FIRST_BEAT_EDGE    = 7;
  localparam longint RECORD_FIRST_EDGE  = 3;

  // Register interface timing, in rising clk edges after the named transfer
  localparam longint START_READY_EDGE   = 4;
  localparam longint STATUS_IDLE_EDGE   = 4;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_JOB_COUNT  = 8'h04;
  localparam logic [7:0] ADDR_JOB_TAG    = 8'h08;
  localparam logic [7:0] ADDR_START      = 8'h0C;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_ERROR      = 8'h14;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_LAST_TAG   = 8'h1C;

  localparam logic [31:0] ID_VALUE    = 32'h4D52_5001;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [3:0] ITEM_RECORD = 4'd1;
  localparam logic [3:0] ITEM_DESC   = 4'd2;
  localparam logic [3:0] ITEM_OPEN   = 4'd3;
  localparam logic [3:0] ITEM_CLOSE  = 4'd4;
  localparam logic [3:0] ITEM_END    = 4'd15;

  localparam logic [1:0] DESC_COMPLETION = 2'b01;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk          = 1'b0;
  logic         rst_core_n   = 1'b0;
  logic         rst_axil_n   = 1'b0;
  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic [15:0]  scan_out;

  logic         in_valid     = 1'b0;
  logic         in_ready;
  logic [255:0] in_data      = '0;
  logic [1:0]   in_keep      = '0;
  logic         in_last      = 1'b0;

  logic         out_valid;
  logic         out_ready    = 1'b0;
  logic [127:0] out_data;
  logic [1:0]   out_keep;
  logic         out_last;
  logic         out_spill;

  logic         desc_valid;
  logic         desc_ready   = 1'b0;
  logic [63:0]  desc_data;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr  = '0;
  logic         axil_wvalid  = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata   = '0;
  logic [3:0]   axil_wstrb   = '0;
  logic         axil_bvalid;
  logic         axil_bready  = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr  = '0;
  logic         axil_rvalid;
  logic         axil_rready  = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_phase;

  mrp dut (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rst_axil_n   (rst_axil_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_keep      (in_keep),
    .in_last      (in_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_last     (out_last),
    .out_spill    (out_spill),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_phase   (axil_phase)
  );

  // ==========================================================================
  // Run options and clock
  // ==========================================================================
  string       test_name   = "workload";
  string       case_root   = "tests/cases";
  int unsigned seed        = 1;
  real         period_ns   = 1.0;
  longint      cycle       = 0;
  longint      cycle_limit = 200000;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic parse_options();
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("case_root=%s", text)) case_root = text;
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if (period_ns <= 0.0) period_ns = 1.0;
  endtask

  // ==========================================================================
  // Error reporting and end of run
  // ==========================================================================
  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own xorshift generators, one per stream, so that each stream is repeatable
  // from the seed whatever order the processes run in.
  logic [31:0] random_in   = 32'h1;
  logic [31:0] random_out  = 32'h2;
  logic [31:0] random_desc = 32'h3;
  logic [31:0] random_axi  = 32'h4;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    if (value == 32'd0) value = 32'h9E37_79B9;
    state = value;
    return value;
  endfunction

  task automatic seed_random(input int unsigned base);
    random_in   = 32'h1234_5679 ^ (base * 32'd2654435761);
    random_out  = 32'h8765_4321 ^ (base * 32'd2246822519);
    random_desc = 32'h0F1E_2D3C ^ (base * 32'd3266489917);
    random_axi  = 32'h5A5A_0F0F ^ (base * 32'd668265263);
    if (random_in == 0) random_in = 1;
    if (random_out == 0) random_out = 1;
    if (random_desc == 0) random_desc = 1;
    if (random_axi == 0) random_axi = 1;
  endtask

  // ==========================================================================
  // Case memories
  // ==========================================================================
  logic [39:0]  job_memory    [JOB_DEPTH];
  logic [263:0] beat_memory   [BEAT_DEPTH];
  logic [71:0]  expect_memory [EXPECT_DEPTH];
  logic [63:0]  meta_memory   [1];

  int  job_total        = 0;
  int  beat_total       = 0;
  int  expect_total     = 0;
  int  completion_total = 0;

  task automatic clear_case();
    for (int i = 0; i < JOB_DEPTH; i++) job_memory[i] = '0;
    for (int i = 0; i < BEAT_DEPTH; i++) beat_memory[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_memory[i] = '0;
    meta_memory[0] = '0;
  endtask

  // Counts the lines up to each terminator and cross-checks the files
  task automatic scan_case(input string name);
    int meta_jobs;
    job_total = -1;
    for (int i = 0; i < JOB_DEPTH; i++)
      if (job_memory[i] == 40'hFF_FFFF_FFFF) begin
        job_total = i;
        break;
      end
    beat_total = -1;
    for (int i = 0; i < BEAT_DEPTH; i++)
      if (beat_memory[i][263]) begin
        beat_total = i;
        break;
      end
    expect_total = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      if (expect_memory[i][71:68] == ITEM_END) begin
        expect_total = i;
        break;
      end
    if (job_total < 0 || beat_total < 0 || expect_total < 0) begin
      fail($sformatf("case %s: a file is missing, too large or has no terminator (jobs %0d, beats %0d, expect %0d)",
                     name, job_total, beat_total, expect_total));
      finish_run();
    end

    completion_total = 0;
    for (int i = 0; i < expect_total; i++) begin
      if (!(expect_memory[i][71:68] inside {ITEM_RECORD, ITEM_DESC, ITEM_OPEN, ITEM_CLOSE}))
        fail($sformatf("case %s: expect line %0d has unknown type %0d", name, i, expect_memory[i][71:68]));
      if (expect_memory[i][71:68] == ITEM_DESC && expect_memory[i][63:62] == DESC_COMPLETION)
        completion_total++;
    end
    scan_spill_chunks();
    meta_jobs       = int'(meta_memory[0][63:32]);
    if (meta_jobs != job_total || completion_total != job_total)
      fail($sformatf("case %s: %0d jobs, %0d completion descriptors, meta gives %0d",
                     name, job_total, completion_total, meta_jobs));
    $display("case %s: %0d jobs, %0d beats, %0d expected items", name, job_total, beat_total, expect_total);
  endtask

  // Records due before each later chunk of a spill job may be filled, keyed
  // by job * 8192 + chunk
  int chunk_records [int];

  task automatic scan_spill_chunks();
    int records;
    int job;
    chunk_records.delete();
    records = 0;
    job     = 0;
    for (int i = 0; i < expect_total; i++) begin
      if (expect_memory[i][71:68] == ITEM_RECORD) records++;
      if (expect_memory[i][71:68] == ITEM_DESC) begin
        if (expect_memory[i][63:62] == DESC_COMPLETION) job++;
        else chunk_records[job * 8192 + int'(expect_memory[i][44:32]) + 1] = records;
      end
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    clear_case();
    $readmemh({folder, "jobs.hex"}, job_memory);
    $readmemh({folder, "beats.hex"}, beat_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    $readmemh({folder, "meta.hex"}, meta_memory);
    scan_case(name);
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================
  int          expect_index      = 0;
  bit          group_open        = 1'b0;
  int          group_size        = 0;
  int          group_left        = 0;
  int          group_close       = 0;
  int          group_hint        = 0;
  logic [63:0] group_record [GROUP_DEPTH];
  bit          group_taken  [GROUP_DEPTH];
  int          run_size     [GROUP_DEPTH];
  bit          run_spill    [GROUP_DEPTH];
  int          run_total         = 0;
  int          run_index         = 0;
  int          run_left          = 0;
  bit          run_has_previous  = 1'b0;
  logic [63:0] run_previous      = '0;

  int          records_seen      = 0;
  int          descriptors_seen  = 0;
  int          completions_seen  = 0;
  longint      completion_cycle [JOB_DEPTH];
  real         completion_time  [JOB_DEPTH];
  logic [63:0] last_completion   = '0;
  int          completions_all   = 0;
  bit          pass1_error_seen  = 1'b0;
  bit          pass2_error_seen  = 1'b0;

  task automatic checker_restart();
    expect_index     = 0;
    group_open       = 1'b0;
    group_size       = 0;
    group_left       = 0;
    run_total        = 0;
    run_index        = 0;
    run_left         = 0;
    run_has_previous = 1'b0;
    records_seen     = 0;
    descriptors_seen = 0;
    completions_seen = 0;
    last_completion  = '0;
    pass1_error_seen = 1'b0;
    pass2_error_seen = 1'b0;
  endtask

  // Kind of the next item that may leave: a record, a descriptor or the end
  function automatic logic [3:0] next_kind();
    logic [3:0] kind;
    if (group_open) return ITEM_RECORD;
    kind = expect_memory[expect_index][71:68];
    if (kind == ITEM_OPEN) return ITEM_RECORD;
    return kind;
  endfunction

  function automatic bit expect_done();
    return !group_open && expect_memory[expect_index][71:68] == ITEM_END;
  endfunction

  task automatic open_group();
    int line;
    int count;
    int in_run;
    line      = expect_index + 1;
    count     = 0;
    in_run    = 0;
    run_total = 0;
    while (expect_memory[line][71:68] == ITEM_RECORD && count < GROUP_DEPTH) begin
      group_record[count] = expect_memory[line][63:0];
      group_taken[count]  = 1'b0;
      count++;
      in_run++;
      if (expect_memory[line][64]) begin
        run_size[run_total]  = in_run;
        run_spill[run_total] = expect_memory[line][65];
        run_total++;
        in_run = 0;
      end
      line++;
    end
    if (expect_memory[line][71:68] != ITEM_CLOSE || in_run != 0 || count == 0) begin
      fail($sformatf("expect line %0d: malformed free group", expect_index));
      finish_run();
    end
    group_open       = 1'b1;
    group_size       = count;
    group_left       = count;
    group_close      = line;
    group_hint       = 0;
    run_index        = 0;
    run_left         = run_size[0];
    run_has_previous = 1'b0;
  endtask

  task automatic take_group_record(input logic [63:0] record);
    int slot;
    bit found;
    found = 1'b0;
    for (int step = 0; step < group_size; step++) begin
      slot = group_hint + step;
      if (slot >= group_size) slot -= group_size;
      if (!group_taken[slot] && group_record[slot] == record) begin
        group_taken[slot] = 1'b1;
        group_hint        = slot + 1;
        if (group_hint >= group_size) group_hint = 0;
        found = 1'b1;
        break;
      end
    end
    if (!found)
      fail($sformatf("record %h is not in the free group at expect line %0d (or appears too often)",
                     record, expect_index));
    if (!run_spill[run_index]) begin
      if (run_has_previous && record[61:0] < run_previous[61:0])
        fail($sformatf("slice run out of order: %h after %h", record, run_previous));
      run_previous     = record;
      run_has_previous = 1'b1;
    end
  endtask

  task automatic check_group_beat(input logic [127:0] data, input logic [1:0] keep,
                                  input logic last, input logic spill);
    logic [1:0] keep_expected;
    int         taken;
    keep_expected = (run_left >= 2) ? 2'b11 : 2'b01;
    taken         = (run_left >= 2) ? 2 : 1;
    if (keep !== keep_expected)
      fail($sformatf("free group at expect line %0d: out_keep %b, expected %b", expect_index, keep, keep_expected));
    if (spill !== run_spill[run_index])
      fail($sformatf("free group at expect line %0d: out_spill %b, expected %b", expect_index, spill, run_spill[run_index]));
    take_group_record(data[63:0]);
    if (taken == 2) take_group_record(data[127:64]);
    records_seen += taken;
    run_left     -= taken;
    group_left   -= taken;
    if (last !== (run_left == 0))
      fail($sformatf("free group at expect line %0d: out_last %b, expected %b", expect_index, last, run_left == 0));
    if (run_left == 0) begin
      run_index++;
      run_has_previous = 1'b0;
      if (run_index < run_total) run_left = run_size[run_index];
    end
    if (group_left == 0) begin
      group_open   = 1'b0;
      expect_index = group_close + 1;
    end
  endtask

  task automatic check_beat(input logic [127:0] data, input logic [1:0] keep,
                            input logic last, input logic spill);
    logic [71:0] first;
    logic [71:0] second;
    if (!group_open && expect_memory[expect_index][71:68] == ITEM_OPEN) open_group();
    if (group_open) begin
      check_group_beat(data, keep, last, spill);
      return;
    end
    first = expect_memory[expect_index];
    if (first[71:68] != ITEM_RECORD) begin
      fail($sformatf("unexpected beat %h keep %b last %b (expect line %0d holds type %0d)",
                     data, keep, last, expect_index, first[71:68]));
      return;
    end
    if (first[64]) begin
      if (keep !== 2'b01 || last !== 1'b1 || spill !== first[65] || data[63:0] !== first[63:0])
        fail($sformatf("expect line %0d: beat %h keep %b last %b spill %b, expected record %h keep 01 last 1 spill %b",
                       expect_index, data, keep, last, spill, first[63:0], first[65]));
      expect_index += 1;
      records_seen += 1;
    end else begin
      second = expect_memory[expect_index + 1];
      if (second[71:68] != ITEM_RECORD) begin
        fail($sformatf("expect line %0d: run does not end with a last record", expect_index));
        finish_run();
      end
      if (keep !== 2'b11 || last !== second[64] || spill !== first[65] ||
          data[63:0] !== first[63:0] || data[127:64] !== second[63:0])
        fail($sformatf("expect line %0d: beat %h keep %b last %b spill %b, expected %h_%h keep 11 last %b spill %b",
                       expect_index, data, keep, last, spill, second[63:0], first[63:0], second[64], first[65]));
      expect_index += 2;
      records_seen += 2;
    end
  endtask

  task automatic check_descriptor(input logic [63:0] data);
    logic [71:0] item;
    item = expect_memory[expect_index];
    if (group_open || item[71:68] != ITEM_DESC) begin
      fail($sformatf("descriptor %h transferred out of order (expect line %0d holds type %0d)",
                     data, expect_index, group_open ? ITEM_RECORD : item[71:68]));
      return;
    end
    if (data !== item[63:0])
      fail($sformatf("expect line %0d: descriptor %h, expected %h", expect_index, data, item[63:0]));
    expect_index++;
    descriptors_seen++;
    if (item[63:62] == DESC_COMPLETION) begin
      if (completions_seen < JOB_DEPTH) begin
        completion_cycle[completions_seen] = cycle + 1;
        completion_time[completions_seen]  = $realtime + period_ns / 2.0;
      end
      completions_seen++;
      completions_all++;
      last_completion = item[63:0];
      if (item[44]) pass1_error_seen = 1'b1;
      if (item[45]) pass2_error_seen = 1'b1;
    end
  endtask

  // ==========================================================================
  // Output and descriptor sinks
  // ==========================================================================
  // Ready modes: 0 always high, 1 random with a duty that changes every 128
  // cycles, 2 random at a fixed percentage, 3 as 2 but low for 512 cycles in
  // every 2,048.
  int          out_ready_mode     = 0;
  int          desc_ready_mode    = 0;
  int          out_ready_percent  = 100;
  int          desc_ready_percent = 100;
  bit          sink_check         = 1'b0;
  bit          out_waiting        = 1'b0;
  bit          desc_waiting       = 1'b0;
  logic [131:0] out_held          = '0;
  logic [63:0] desc_held          = '0;
  longint      last_activity      = 0;
  longint      out_transfers      = 0;
  longint      desc_transfers     = 0;
  int          out_hold_records   = -1;
  longint      desc_open_cycle    = 0;

  function automatic logic pick_ready(input int mode, input int percent, inout logic [31:0] state);
    int duty;
    logic [31:0] value;
    value = next_random(state);
    case (mode)
      0: return 1'b1;
      1: begin
        case ((cycle >> 7) % 5)
          0: duty = 100;
          1: duty = 90;
          2: duty = 50;
          3: duty = 20;
          default: duty = 70;
        endcase
        return (value % 100) < duty;
      end
      3: return ((cycle >> 9) % 4 != 1) && (value % 100) < percent;
      default: return (value % 100) < percent;
    endcase
  endfunction

  always @(negedge clk) begin
    out_ready  = pick_ready(out_ready_mode, out_ready_percent, random_out);
    desc_ready = pick_ready(desc_ready_mode, desc_ready_percent, random_desc);

    // Links held by the STATUS tests
    if (out_hold_records >= 0 && records_seen >= out_hold_records) out_ready = 1'b0;
    if (cycle < desc_open_cycle) desc_ready = 1'b0;

    // A core reset may withdraw an offer
    if (rst_core_n !== 1'b1 || cycle <= core_quiet_until) begin
      out_waiting  = 1'b0;
      desc_waiting = 1'b0;
    end

    if (sink_check) begin
      // Held offers stay unchanged
      if (out_waiting && (out_valid !== 1'b1 || {out_data, out_keep, out_last, out_spill} !== out_held))
        fail("out_ link withdrew or changed a beat that was waiting for out_ready");
      if (desc_waiting && (desc_valid !== 1'b1 || desc_data !== desc_held))
        fail("desc_ link withdrew or changed a descriptor that was waiting for desc_ready");

      // Link order between records and descriptors
      if (desc_valid === 1'b1 && next_kind() != ITEM_DESC)
        fail($sformatf("descriptor %h offered while expect line %0d (type %0d) has not left",
                       desc_data, expect_index, next_kind()));
      if (out_valid === 1'b1 && next_kind() != ITEM_RECORD)
        fail($sformatf("beat offered while expect line %0d (type %0d) is due", expect_index, next_kind()));

      if (out_valid === 1'b1 && out_ready) begin
        check_beat(out_data, out_keep, out_last, out_spill);
        last_activity = cycle;
        out_transfers++;
      end
      if (desc_valid === 1'b1 && desc_ready) begin
        check_descriptor(desc_data);
        last_activity = cycle;
        desc_transfers++;
      end
    end

    out_waiting  = sink_check && out_valid === 1'b1 && !out_ready;
    desc_waiting = sink_check && desc_valid === 1'b1 && !desc_ready;
    out_held     = {out_data, out_keep, out_last, out_spill};
    desc_held    = desc_data;
  end

  // ==========================================================================
  // Input stream
  // ==========================================================================
  bit     stream_run       = 1'b0;
  int     beat_index       = 0;
  int     gap_percent      = 0;
  bit     in_offer_pending = 1'b0;
  longint in_transfers     = 0;
  longint in_first_cycle   = -1;

  always @(negedge clk) begin
    if (!stream_run || beat_index >= beat_total) begin
      in_valid         = 1'b0;
      in_offer_pending = 1'b0;
    end else begin
      if (!in_offer_pending && gap_percent != 0 && (next_random(random_in) % 100) < gap_percent) begin
        in_valid = 1'b0;
      end else begin
        in_valid = 1'b1;
        in_last  = beat_memory[beat_index][258];
        in_keep  = beat_memory[beat_index][257:256];
        in_data  = beat_memory[beat_index][255:0];
      end
      in_offer_pending = in_valid && in_ready !== 1'b1;
      if (in_valid && in_ready === 1'b1) begin
        check_fill(beat_memory[beat_index]);
        if (beat_index == 0) in_first_cycle = cycle + 1;
        beat_index++;
        last_activity = cycle;
        in_transfers++;
      end
    end
  end

  task automatic stream_restart();
    stream_run  = 1'b0;
    beat_index  = 0;
    fill_restart();
    stream_run  = 1'b1;
  endtask

  // ==========================================================================
  // Fill order of spill chunks
  // ==========================================================================
  // A later chunk of a spill job is filled only when the engine is idle, so
  // the sorter has read every record of the chunk before it by then. Only
  // its two stores of 16 and the output registers can still hold unsent
  // records, and the limit leaves room for up to 16 output beats because
  // their depth is not specified. A few centroids may wait in the input
  // registers before the fill starts.
  localparam int CHUNK_SIZE   = 2048;
  localparam int INPUT_SLACK  = 8;
  localparam int UNSENT_LIMIT = 64;

  int fill_pass        = 0;
  int fill_centroid    = 0;
  int fill_checked_key = -1;
  int fill_checks      = 0;
  int fill_margin      = 1 << 30;

  task automatic fill_restart();
    fill_pass        = 0;
    fill_centroid    = 0;
    fill_checked_key = -1;
  endtask

  task automatic check_fill(input logic [263:0] beat);
    int chunk;
    int key;
    if (fill_pass % 2 == 1 && beat[257:256] != 2'b00 && fill_centroid >= CHUNK_SIZE + INPUT_SLACK) begin
      chunk = (fill_centroid - INPUT_SLACK) / CHUNK_SIZE;
      key   = (fill_pass / 2) * 8192 + chunk;
      if (key != fill_checked_key && chunk_records.exists(key)) begin
        fill_checked_key = key;
        fill_checks++;
        if (records_seen - (chunk_records[key] - UNSENT_LIMIT) < fill_margin)
          fill_margin = records_seen - (chunk_records[key] - UNSENT_LIMIT);
        if (records_seen < chunk_records[key] - UNSENT_LIMIT)
          fail($sformatf("job %0d: chunk %0d filled with %0d records of the chunk before still unsent",
                         fill_pass / 2, chunk, chunk_records[key] - records_seen));
      end
    end
    fill_centroid += int'(beat[256]) + int'(beat[257]);
    if (beat[258]) begin
      fill_pass++;
      fill_centroid = 0;
    end
  endtask

  // ==========================================================================
  // Reset windows, unknown values and axil_phase
  // ==========================================================================
  // The port handshake outputs of a domain must be low in every cycle from
  // the reset's effect until the logic leaves reset.
  longint core_quiet_from  = 64'h7FFF_FFFF_FFFF_FFFF;
  longint core_quiet_until = -1;
  longint axil_quiet_from  = 64'h7FFF_FFFF_FFFF_FFFF;
  longint axil_quiet_until = -1;
  longint phase_low_from   = 64'h7FFF_FFFF_FFFF_FFFF;
  longint phase_low_until  = -1;
  longint phase_high_cycle = -1;
  longint exclusion_from   = 64'h7FFF_FFFF_FFFF_FFFF;
  bit     unknown_check    = 1'b0;
  bit     phase_check      = 1'b0;
  logic   phase_previous   = 1'b0;

  always @(negedge clk) begin
    if (cycle >= core_quiet_from && cycle <= core_quiet_until)
      if ({in_ready, out_valid, desc_valid} !== 3'b000)
        fail($sformatf("core port handshake active in reset: in_ready %b out_valid %b desc_valid %b",
                       in_ready, out_valid, desc_valid));
    if (cycle >= axil_quiet_from && cycle <= axil_quiet_until) begin
      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b00000)
        fail($sformatf("AXI handshake output active in reset: aw %b w %b b %b ar %b r %b",
                       axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    end
    if (cycle >= phase_low_from && cycle <= phase_low_until && axil_phase !== 1'b0)
      fail($sformatf("axil_phase is not low at edge %0d of an AXI reset", cycle - axil_change_cycle));
    if (cycle == phase_high_cycle && axil_phase !== 1'b1)
      fail($sformatf("axil_phase is not high after edge %0d of the AXI reset release", PHASE_HIGH_EDGE));
    if (cycle >= exclusion_from && out_valid === 1'b1 && desc_valid === 1'b1)
      fail("out_valid and desc_valid high in the same cycle");

    if (unknown_check) begin
      if ($isunknown({in_ready, out_valid, desc_valid, axil_awready, axil_wready, axil_bvalid,
                      axil_arready, axil_rvalid, axil_phase}))
        fail($sformatf("unknown control output: in_ready %b out_valid %b desc_valid %b aw %b w %b b %b ar %b r %b phase %b",
                       in_ready, out_valid, desc_valid, axil_awready, axil_wready, axil_bvalid,
                       axil_arready, axil_rvalid, axil_phase));
      if (out_valid === 1'b1 && ($isunknown({out_keep, out_last, out_spill, out_data[63:0]}) ||
                                 (out_keep[1] === 1'b1 && $isunknown(out_data[127:64]))))
        fail("unknown value on a valid out_ beat");
      if (desc_valid === 1'b1 && $isunknown(desc_data))
        fail("unknown value on a valid descriptor");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail("unknown BRESP");
      if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata}))
        fail("unknown RDATA or RRESP");
    end

    if (phase_check && axil_phase === phase_previous)
      fail("axil_phase did not alternate");
    phase_previous = axil_phase;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  bit traffic_active = 1'b0;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
    if (traffic_active && cycle - last_activity > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (beat %0d of %0d, expect line %0d of %0d)",
                     STALL_LIMIT, beat_index, beat_total, expect_index, expect_total));
      finish_run();
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Inputs change half a core cycle after an axi_clk edge and transfers are
  // judged from the outputs held since that edge, so every handshake lands on
  // an axi_clk edge.
  logic   axi_edge_seen   = 1'b0;
  longint axi_edge_count  = 0;
  bit     axi_busy        = 1'b0;
  bit     axi_ready_random = 1'b0;
  bit     axi_stuck       = 1'b0;
  bit     axi_abort       = 1'b0;
  longint read_accept_edge = 0;

  always @(posedge clk) begin
    axi_edge_seen <= (axil_phase === 1'b1);
    if (axil_phase === 1'b1) axi_edge_count <= axi_edge_count + 1;
  end

  task automatic axi_step();
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while (axi_edge_seen !== 1'b1 && guard < 64 && !axi_abort);
    if (axi_edge_seen !== 1'b1 && !axi_stuck && !axi_abort) begin
      axi_stuck = 1'b1;
      fail("no axi_clk edge for 64 core cycles");
    end
  endtask

  task automatic axi_acquire();
    while (axi_busy) @(negedge clk);
    axi_busy = 1'b1;
  endtask

  function automatic logic pick_axi_ready();
    if (!axi_ready_random) return 1'b1;
    return (next_random(random_axi) % 100) < 60;
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    int steps;
    axi_acquire();
    axi_step();
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    response      = 2'b11;
    axil_awaddr   = address;
    axil_wdata    = data;
    axil_wstrb    = strobe;
    for (steps = 0; steps < AXI_TIMEOUT && !response_done && !axi_abort; steps++) begin
      axil_awvalid = !address_done;
      axil_wvalid  = !data_done;
      axil_bready  = pick_axi_ready();
      if (axil_bvalid === 1'b1 && !(address_done && data_done))
        fail($sformatf("write to %h: BVALID before the write was accepted", address));
      if (axil_bvalid === 1'b1 && axil_bready) begin
        response      = axil_bresp;
        response_done = 1'b1;
      end
      if (axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
      if (address_done != data_done)
        fail($sformatf("write to %h: AW and W accepted on different edges", address));
      axi_step();
    end
    if (!response_done && !axi_abort) fail($sformatf("write to %h timed out", address));
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axi_busy     = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit address_done;
    bit response_done;
    int steps;
    axi_acquire();
    axi_step();
    address_done  = 1'b0;
    response_done = 1'b0;
    response      = 2'b11;
    data          = 32'hDEAD_DEAD;
    axil_araddr   = address;
    for (steps = 0; steps < AXI_TIMEOUT && !response_done && !axi_abort; steps++) begin
      axil_arvalid = !address_done;
      axil_rready  = pick_axi_ready();
      if (axil_rvalid === 1'b1 && !address_done)
        fail($sformatf("read of %h: RVALID before the address was accepted", address));
      if (axil_rvalid === 1'b1 && axil_rready) begin
        data          = axil_rdata;
        response      = axil_rresp;
        response_done = 1'b1;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        address_done     = 1'b1;
        read_accept_edge = cycle + 2;
      end
      axi_step();
    end
    if (!response_done && !axi_abort) fail($sformatf("read of %h timed out", address));
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
    axi_busy     = 1'b0;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write %h to %h (strobe %b): response %b, expected %b", data, address, strobe, response, expected));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("read %h: %h response %b, expected %h (mask %h) response %b",
                     address, data, response, expected, mask, expected_response));
  endtask

  // Every B and R offer holds until it is taken
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  logic [1:0]  b_held    = '0;
  logic [33:0] r_held    = '0;

  always @(negedge clk) begin
    if (rst_axil_n !== 1'b1 || cycle <= axil_quiet_until) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else if (axil_phase === 1'b1) begin
      if (b_waiting && (axil_bvalid !== 1'b1 || axil_bresp !== b_held))
        fail("BVALID withdrawn or BRESP changed before BREADY");
      if (r_waiting && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== r_held))
        fail("RVALID withdrawn or RDATA changed before RREADY");
      b_waiting = axil_bvalid === 1'b1 && !axil_bready;
      r_waiting = axil_rvalid === 1'b1 && !axil_rready;
      b_held    = axil_bresp;
      r_held    = {axil_rresp, axil_rdata};
    end
  end

  // ==========================================================================
  // Job programming
  // ==========================================================================
  int jobs_started    = 0;
  int start_refusals  = 0;
  bit program_abort   = 1'b0;
  bit program_busy    = 1'b0;
  int retry_cycles    = 40;
  int program_first_job = 0;
  logic [31:0] programmed_count = '0;
  logic [31:0] programmed_tag   = '0;

  task automatic program_jobs();
    logic [1:0] response;
    program_busy = 1'b1;
    for (int job = program_first_job; job < job_total && !program_abort; job++) begin
      programmed_count = {8'h00, job_memory[job][39:16]};
      write_expect(ADDR_JOB_COUNT, programmed_count, 4'hF, RESP_OKAY);
      programmed_tag = {16'h0000, job_memory[job][15:0]};
      write_expect(ADDR_JOB_TAG, programmed_tag, 4'hF, RESP_OKAY);
      response = RESP_SLVERR;
      while (!program_abort) begin
        axi_write(ADDR_START, 32'h1, 4'hF, response);
        if (response === RESP_OKAY) break;
        if (response !== RESP_SLVERR)
          fail($sformatf("START for job %0d: response %b", job, response));
        start_refusals++;
        repeat (retry_cycles) @(negedge clk);
      end
      if (response === RESP_OKAY) jobs_started++;
    end
    program_busy = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Reset inputs change at a falling clock edge, so edge n of a change is
  // the n-th rising edge after it. The windows below hold the handshake
  // outputs low from the last transfer edge until the domain leaves reset.
  longint core_change_cycle = 0;
  longint axil_change_cycle = 0;

  task automatic set_core_reset(input logic level);
    rst_core_n        = level;
    core_change_cycle = cycle;
    if (level) begin
      core_quiet_until = cycle + CORE_RELEASE_EDGE - 1;
    end else begin
      core_quiet_from  = cycle + LAST_TRANSFER_EDGE;
      core_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
  endtask

  task automatic set_axil_reset(input logic level);
    rst_axil_n        = level;
    axil_change_cycle = cycle;
    if (level) begin
      axil_quiet_until = cycle + AXIL_RELEASE_EDGE - 1;
      phase_low_until  = cycle + PHASE_HIGH_EDGE - 1;
      phase_high_cycle = cycle + PHASE_HIGH_EDGE;
    end else begin
      axil_quiet_from  = cycle + LAST_TRANSFER_EDGE;
      axil_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      phase_low_from   = cycle + PHASE_LOW_EDGE;
      phase_low_until  = 64'h7FFF_FFFF_FFFF_FFFF;
      phase_high_cycle = -1;
      phase_check      = 1'b0;
    end
  endtask

  task automatic assert_resets(input bit core, input bit axil);
    @(negedge clk);
    if (core) set_core_reset(1'b0);
    if (axil) set_axil_reset(1'b0);
  endtask

  task automatic release_resets(input bit core, input bit axil);
    @(negedge clk);
    if (core) set_core_reset(1'b1);
    if (axil) set_axil_reset(1'b1);
  endtask

  // axil_phase alternates from the cycle after release edge 4
  task automatic resume_phase_check();
    while (cycle < axil_change_cycle + PHASE_HIGH_EDGE) @(negedge clk);
    phase_previous = axil_phase;
    @(negedge clk);
    phase_check = 1'b1;
  endtask

  // At power-on the inputs are low before edge 1, and one more edge is
  // allowed for a first stage that resolves late.
  task automatic power_on();
    rst_core_n       = 1'b0;
    rst_axil_n       = 1'b0;
    core_quiet_from  = LAST_TRANSFER_EDGE + 1;
    axil_quiet_from  = LAST_TRANSFER_EDGE + 1;
    exclusion_from   = LAST_TRANSFER_EDGE + 1;
    phase_low_from   = PHASE_LOW_EDGE + 1;
    core_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    axil_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    phase_low_until  = 64'h7FFF_FFFF_FFFF_FFFF;
    while (cycle < LOGIC_CLEAR_EDGE + 1) @(negedge clk);
    unknown_check = 1'b1;
    repeat (8) @(negedge clk);
    release_resets(1'b1, 1'b1);
    resume_phase_check();
    while (cycle < axil_change_cycle + AXIL_RELEASE_EDGE) @(negedge clk);
    sink_check = 1'b1;
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================
  task automatic wait_case_done();
    while (!(expect_done() && beat_index >= beat_total && !program_busy)) @(negedge clk);
  endtask

  task automatic start_traffic();
    checker_restart();
    jobs_started  = 0;
    program_first_job = 0;
    program_abort = 1'b0;
    last_activity = cycle;
    traffic_active = 1'b1;
    stream_restart();
    fork
      program_jobs();
    join_none
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    program_abort = 1'b1;
    stream_run    = 1'b0;
    while (program_busy) @(negedge clk);
    program_abort = 1'b0;
  endtask

  // Registers after a clean run from reset
  task automatic check_final_registers(input bit check_counts);
    logic [31:0] error_bits;
    repeat (100) @(negedge clk);
    traffic_active = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
    if (check_counts) begin
      read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, completions_seen, RESP_OKAY);
      if (completions_seen > 0)
        read_expect(ADDR_LAST_TAG, 32'hFFFF_FFFF, {last_completion[45:44], 14'h0, last_completion[61:46]}, RESP_OKAY);
      error_bits = {29'h0, start_refusals != 0, pass2_error_seen, pass1_error_seen};
      read_expect(ADDR_ERROR, 32'h0000_0007, error_bits, RESP_OKAY);
      write_expect(ADDR_ERROR, 32'h0000_0007, 4'hF, RESP_OKAY);
      read_expect(ADDR_ERROR, 32'h0000_0007, 32'h0, RESP_OKAY);
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_traffic();
    wait_case_done();
    check_final_registers(1'b1);
    $display("%s: %0d records, %0d descriptors, %0d START refusals", name, records_seen,
             descriptors_seen, start_refusals);
    if (fill_checks != 0)
      $display("%s: %0d spill chunk fills checked, margin %0d records", name, fill_checks, fill_margin);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    longint span;
    longint first;
    longint last;
    cycle_limit = 300000;
    run_case("workload");
    if (completions_seen < 4) begin
      fail("workload needs at least four jobs for the steady-state figure");
      return;
    end
    first = 1;
    last  = completions_seen - 1;
    span  = completion_cycle[last] - completion_cycle[first];
    $display("FIGURE job_cycles %0d", (span + (last - first) / 2) / (last - first));
    $display("FIGURE workload_start_ns %0d", longint'(completion_time[first]));
    $display("FIGURE workload_end_ns %0d", longint'(completion_time[last]));
  endtask

  task automatic test_idle();
    load_case("idle");
    if (job_total != 0) fail("idle case holds jobs");
    start_traffic();
    wait_case_done();
    traffic_active = 1'b0;
    write_expect(ADDR_JOB_COUNT, 32'd2048, 4'hF, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, 32'h0000_1D1E, 4'hF, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
    repeat (20) @(negedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (4000) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (out_transfers != 0 || desc_transfers != 0)
      fail("output or descriptor transferred with no job");
    read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
    read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
  endtask

  task automatic test_random();
    seed_random(seed);
    out_ready_mode   = 1;
    desc_ready_mode  = 2;
    desc_ready_percent = 40;
    gap_percent      = 30;
    axi_ready_random = 1'b1;
    cycle_limit      = 400000;
    run_case("random");
  endtask

  task automatic test_named_case(input string name);
    seed_random(seed + name.len());
    case (name)
      "clustered": begin
        out_ready_mode    = 3;
        out_ready_percent = 75;
      end
      "spill": begin
        desc_ready_mode    = 2;
        desc_ready_percent = 50;
        out_ready_mode     = 1;
      end
      "errors": begin
        gap_percent       = 10;
        out_ready_mode    = 2;
        out_ready_percent = 60;
      end
      "degenerate": gap_percent = 25;
      "edge":       out_ready_mode = 1;
      default: ;
    endcase
    run_case(name);
  endtask

  // ==========================================================================
  // Register interface test
  // ==========================================================================
  logic [7:0]  burst_address  [16];
  logic [31:0] burst_data     [16];
  logic [1:0]  burst_response [16];

  // Writes with AW and W offered again in the cycle after each response
  task automatic axi_write_burst(input int count);
    int issued;
    int answered;
    int steps;
    axi_acquire();
    axi_step();
    issued   = 0;
    answered = 0;
    for (steps = 0; steps < AXI_TIMEOUT && answered < count; steps++) begin
      axil_awvalid = issued < count;
      axil_wvalid  = issued < count;
      if (issued < count) begin
        axil_awaddr = burst_address[issued];
        axil_wdata  = burst_data[issued];
        axil_wstrb  = 4'hF;
      end
      axil_bready = 1'b1;
      if (axil_bvalid === 1'b1) begin
        if (answered >= issued) fail("BVALID with no write outstanding");
        burst_response[answered] = axil_bresp;
        answered++;
      end
      if (axil_awvalid && (axil_awready === 1'b1) != (axil_wready === 1'b1))
        fail("AW and W accepted on different edges");
      if (axil_awvalid && axil_awready === 1'b1 && axil_wready === 1'b1) issued++;
      axi_step();
    end
    if (answered < count) fail("write burst timed out");
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axi_busy     = 1'b0;
  endtask

  // Master outputs idle and the port free
  task automatic axi_release();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready  = 1'b0;
    axil_rready  = 1'b0;
    axi_busy     = 1'b0;
  endtask

  // A read and a write of one register offered on the same axi_clk edge
  task automatic axi_read_write_same_edge(input logic [7:0] address, input logic [31:0] old_value,
                                          input logic [31:0] new_value, input int read_delay,
                                          input int write_delay, output bit same_edge);
    longint write_edge;
    longint read_edge;
    bit     write_done;
    bit     read_done;
    bit     response_done;
    bit     data_done;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [31:0] expected;
    int     steps;
    axi_acquire();
    axi_step();
    write_done    = 1'b0;
    read_done     = 1'b0;
    response_done = 1'b0;
    data_done     = 1'b0;
    axil_awaddr   = address;
    axil_wdata    = new_value;
    axil_wstrb    = 4'hF;
    axil_araddr   = address;
    for (steps = 0; steps < AXI_TIMEOUT && !(response_done && data_done); steps++) begin
      axil_awvalid = !write_done && steps >= write_delay;
      axil_wvalid  = !write_done && steps >= write_delay;
      axil_arvalid = !read_done && steps >= read_delay;
      axil_bready  = 1'b1;
      axil_rready  = 1'b1;
      if (axil_bvalid === 1'b1 && write_done) begin
        write_response = axil_bresp;
        response_done  = 1'b1;
      end
      if (axil_rvalid === 1'b1 && read_done) begin
        data          = axil_rdata;
        read_response = axil_rresp;
        data_done     = 1'b1;
      end
      if (axil_awvalid && axil_awready === 1'b1 && axil_wready === 1'b1) begin
        write_done = 1'b1;
        write_edge = axi_edge_count + 1;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        read_done = 1'b1;
        read_edge = axi_edge_count + 1;
      end
      axi_step();
      if (response_done) begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
      end
    end
    axi_release();
    if (!(response_done && data_done)) begin
      fail("read and write on one edge timed out");
      return;
    end
    expected  = (read_edge <= write_edge) ? old_value : new_value;
    same_edge = read_edge == write_edge;
    $display("same-register read and write: accepted on axi_clk edges %0d and %0d", read_edge, write_edge);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== expected)
      fail($sformatf("read and write on one edge: read %h (%b), write %b, expected read %h",
                     data, read_response, write_response, expected));
  endtask

  // One-primitive job: its extent is zero on every axis, so it leaves
  // unsplit as one record with key 0, then its completion descriptor.
  task automatic add_single_job(input logic [15:0] tag, input logic [31:0] id);
    logic [127:0] centroid;
    centroid = {id, 32'h4080_0000 + {16'h0, tag}, 32'hC000_0000, 32'h3F80_0000};
    job_memory[job_total] = {24'd1, tag};
    job_total++;
    beat_memory[beat_total]     = {5'b0, 1'b1, 2'b01, 128'h0, centroid};
    beat_memory[beat_total + 1] = {5'b0, 1'b1, 2'b01, 128'h0, centroid};
    beat_total += 2;
    expect_memory[expect_total]     = {ITEM_RECORD, 4'b0001, 2'b00, 30'h0, id};
    expect_memory[expect_total + 1] = {ITEM_DESC, 4'b0000, DESC_COMPLETION, tag, 3'b001, 19'h0, 24'd1};
    expect_total += 2;
    completion_total++;
    job_memory[job_total]       = 40'hFF_FFFF_FFFF;
    beat_memory[beat_total]     = {1'b1, 263'h0};
    expect_memory[expect_total] = {ITEM_END, 68'h0};
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [1:0]  response;
    int          accepted;
    bit          refused;
    bit          same;
    longint      clear_accept;

    // Reset values
    read_expect(ADDR_ID,         32'hFFFF_FFFF, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_JOB_COUNT,  32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_JOB_TAG,    32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_START,      32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_STATUS,     32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_ERROR,      32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_LAST_TAG,   32'hFFFF_FFFF, 32'h0, RESP_OKAY);

    // Field widths
    write_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, 32'h00FF_FFFF, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(ADDR_JOB_TAG, 32'hFFFF_FFFF, 32'h0000_FFFF, RESP_OKAY);

    // Byte strobes
    write_expect(ADDR_JOB_COUNT, 32'h0012_3456, 4'hF, RESP_OKAY);
    write_expect(ADDR_JOB_COUNT, 32'hAABB_CCDD, 4'b0010, RESP_OKAY);
    read_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, 32'h0012_CC56, RESP_OKAY);
    write_expect(ADDR_JOB_COUNT, 32'hAABB_EEDD, 4'b0101, RESP_OKAY);
    read_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, 32'h00BB_CCDD, RESP_OKAY);
    write_expect(ADDR_JOB_COUNT, 32'h0000_0000, 4'b0000, RESP_OKAY);
    write_expect(ADDR_JOB_COUNT, 32'h7700_0000, 4'b1000, RESP_OKAY);
    read_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, 32'h00BB_CCDD, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, 32'h0000_1234, 4'hF, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, 32'h5555_AB99, 4'b0010, RESP_OKAY);
    read_expect(ADDR_JOB_TAG, 32'hFFFF_FFFF, 32'h0000_AB34, RESP_OKAY);

    // Unmapped addresses and read-only registers
    read_expect(8'h20, 32'hFFFF_FFFF, 32'h0, RESP_SLVERR);
    read_expect(8'hFC, 32'hFFFF_FFFF, 32'h0, RESP_SLVERR);
    write_expect(8'h20, 32'h1, 4'hF, RESP_SLVERR);
    write_expect(8'h80, 32'h1, 4'hF, RESP_SLVERR);
    write_expect(ADDR_ID, 32'h0, 4'hF, RESP_SLVERR);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_expect(ADDR_DONE_COUNT, 32'h5, 4'hF, RESP_SLVERR);
    write_expect(ADDR_LAST_TAG, 32'h5, 4'hF, RESP_SLVERR);
    read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_LAST_TAG, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);

    // START that queues nothing
    write_expect(ADDR_JOB_COUNT, 32'h0, 4'hF, RESP_OKAY);
    write_expect(ADDR_START, 32'h1, 4'hF, RESP_SLVERR);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h4, RESP_OKAY);
    write_expect(ADDR_ERROR, 32'h0, 4'hF, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h4, RESP_OKAY);
    write_expect(ADDR_ERROR, 32'h4, 4'hF, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    write_expect(ADDR_JOB_COUNT, 32'h1, 4'hF, RESP_OKAY);
    write_expect(ADDR_START, 32'h0, 4'hF, RESP_OKAY);
    write_expect(ADDR_START, 32'h1, 4'b1110, RESP_OKAY);
    repeat (20) @(negedge clk);
    read_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_START, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);

    // Job descriptors written back to back
    clear_case();
    job_total        = 0;
    beat_total       = 0;
    expect_total     = 0;
    completion_total = 0;
    checker_restart();
    burst_address[0] = ADDR_JOB_COUNT;  burst_data[0] = 32'd1;
    burst_address[1] = ADDR_JOB_TAG;    burst_data[1] = 32'hA001;
    burst_address[2] = ADDR_START;      burst_data[2] = 32'h1;
    burst_address[3] = ADDR_JOB_TAG;    burst_data[3] = 32'hA002;
    burst_address[4] = ADDR_START;      burst_data[4] = 32'h1;
    axi_write_burst(5);
    for (int i = 0; i < 5; i++)
      if (burst_response[i] !== RESP_OKAY)
        fail($sformatf("back-to-back write %0d: response %b", i, burst_response[i]));
    add_single_job(16'hA001, 32'h0000_1001);
    add_single_job(16'hA002, 32'h0000_1002);
    read_expect(ADDR_STATUS, 32'h0000_0100, 32'h0, RESP_OKAY);

    // Fill the job queue until START is refused
    accepted = 0;
    refused  = 1'b0;
    for (int i = 0; i < 4 && !refused; i++) begin
      write_expect(ADDR_JOB_TAG, {16'h0, 16'hA003 + 16'(i)}, 4'hF, RESP_OKAY);
      axi_write(ADDR_START, 32'h1, 4'hF, response);
      if (response === RESP_OKAY) begin
        add_single_job(16'hA003 + 16'(i), 32'h0000_1003 + i);
        accepted++;
      end else if (response === RESP_SLVERR) begin
        refused = 1'b1;
      end else begin
        fail($sformatf("START: response %b", response));
      end
    end
    if (!refused) fail("START never refused with no input streamed");
    if (accepted > 1) fail($sformatf("%0d more jobs accepted than a two-entry queue and a front end hold", accepted - 1));
    read_expect(ADDR_STATUS, 32'h0000_001C, 32'h0000_0014, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h4, RESP_OKAY);
    write_expect(ADDR_ERROR, 32'h4, 4'hF, RESP_OKAY);

    // Stream the queued jobs and check their output
    jobs_started   = job_total;
    last_activity  = cycle;
    traffic_active = 1'b1;
    stream_restart();
    wait_case_done();
    repeat (50) @(negedge clk);
    traffic_active = 1'b0;
    read_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, job_total, RESP_OKAY);
    read_expect(ADDR_LAST_TAG, 32'hFFFF_FFFF, {16'h0, job_memory[job_total - 1][15:0]}, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);

    // DONE_COUNT after a completion, polled until it moves
    clear_accept = 0;
    add_single_job(16'hA00F, 32'h0000_100F);
    write_expect(ADDR_JOB_TAG, 32'h0000_A00F, 4'hF, RESP_OKAY);
    write_expect(ADDR_START, 32'h1, 4'hF, RESP_OKAY);
    traffic_active = 1'b1;
    data = '0;
    for (int polls = 0; polls < 500 && data != job_total; polls++) begin
      clear_accept = read_accept_edge;
      axi_read(ADDR_DONE_COUNT, data, response);
    end
    if (data != job_total || completions_seen != job_total)
      fail("DONE_COUNT did not follow the completion");
    else
      $display("DONE_COUNT follows a completion after %0d to %0d cycles",
               (clear_accept > completion_cycle[completions_seen - 1]) ?
                 clear_accept - completion_cycle[completions_seen - 1] + 1 : 1,
               read_accept_edge - completion_cycle[completions_seen - 1]);
    wait_case_done();
    traffic_active = 1'b0;
    read_expect(ADDR_LAST_TAG, 32'hFFFF_FFFF, 32'h0000_A00F, RESP_OKAY);

    // Read and write of one register on one edge
    // The delay from valid to ready is not fixed, so the offsets are varied
    // until both land on one edge.
    same = 1'b0;
    for (int attempt = 0; attempt < 5 && !same; attempt++) begin
      write_expect(ADDR_JOB_TAG, 32'h0000_1111, 4'hF, RESP_OKAY);
      axi_read_write_same_edge(ADDR_JOB_TAG, 32'h0000_1111, 32'h0000_2222,
                               attempt == 1 ? 1 : attempt == 3 ? 2 : 0,
                               attempt == 2 ? 1 : attempt == 4 ? 2 : 0, same);
      read_expect(ADDR_JOB_TAG, 32'hFFFF_FFFF, 32'h0000_2222, RESP_OKAY);
    end
    if (!same) fail("a read and a write of one register never transferred on one edge");
  endtask

  // ==========================================================================
  // Reset tests
  // ==========================================================================
  // Expect line halfway through the output of the last job
  function automatic int last_job_midpoint();
    int previous;
    int last;
    int seen;
    previous = 0;
    last     = 0;
    seen     = 0;
    for (int i = 0; i < expect_total; i++)
      if (expect_memory[i][71:68] == ITEM_DESC && expect_memory[i][63:62] == DESC_COMPLETION) begin
        seen++;
        if (seen == completion_total - 1) previous = i;
        if (seen == completion_total) last = i;
      end
    return (previous + last) / 2;
  endfunction

  // Beats of the first job, both passes
  function automatic int first_job_beats();
    int lasts;
    lasts = 0;
    for (int i = 0; i < beat_total; i++)
      if (beat_memory[i][258]) begin
        lasts++;
        if (lasts == 2) return i + 1;
      end
    return beat_total;
  endfunction

  // First beat of job number job, counted from 0
  function automatic int job_first_beat(input int job);
    int lasts;
    lasts = 0;
    if (job == 0) return 0;
    for (int i = 0; i < beat_total; i++)
      if (beat_memory[i][258]) begin
        lasts++;
        if (lasts == 2 * job) return i + 1;
      end
    return beat_total;
  endfunction

  task automatic wait_expect_line(input int line);
    while (!(expect_index >= line || expect_done())) @(negedge clk);
  endtask

  // One access offered from the falling edge of offer_cycle. Transfers are
  // judged in the cycles where axil_phase is high, and accept_edge counts
  // rising edges from base_cycle.
  task automatic timed_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input longint offer_cycle, input longint base_cycle,
                              output logic [31:0] read_data, output logic [1:0] response,
                              output longint accept_edge);
    bit taken;
    bit done;
    axi_acquire();
    while (cycle < offer_cycle) @(negedge clk);
    taken       = 1'b0;
    done        = 1'b0;
    accept_edge = -1;
    response    = 2'b11;
    read_data   = 32'hDEAD_DEAD;
    if (write) begin
      axil_awaddr  = address;
      axil_wdata   = data;
      axil_wstrb   = 4'hF;
      axil_awvalid = 1'b1;
      axil_wvalid  = 1'b1;
      axil_bready  = 1'b1;
    end else begin
      axil_araddr  = address;
      axil_arvalid = 1'b1;
      axil_rready  = 1'b1;
    end
    for (int steps = 0; steps < 400 && !done; steps++) begin
      if (axil_phase === 1'b1) begin
        if (taken) begin
          if (write && axil_bvalid === 1'b1) begin
            response = axil_bresp;
            done     = 1'b1;
          end
          if (!write && axil_rvalid === 1'b1) begin
            response  = axil_rresp;
            read_data = axil_rdata;
            done      = 1'b1;
          end
        end else if (write ? (axil_awready === 1'b1 && axil_wready === 1'b1) : axil_arready === 1'b1) begin
          taken       = 1'b1;
          accept_edge = cycle + 1 - base_cycle;
        end
      end
      @(negedge clk);
      if (taken) begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_arvalid = 1'b0;
      end
    end
    axi_release();
    if (!done) fail($sformatf("timed access to %h did not complete", address));
  endtask

  // A START and a STATUS read offered together, with rst_core_n set to level
  // at the falling edge that puts both handshakes on edge change_edge (1 or
  // 2) of the change. Both readies rise after one axi_clk edge and hold to
  // the next, so the edge is chosen from axil_phase while they are seen.
  task automatic access_at_core_edge(input logic level, input longint change_edge,
                                     output longint write_edge, output longint read_edge,
                                     output logic [1:0] write_response, output logic [31:0] status);
    bit changed;
    bit write_done;
    bit read_done;
    bit response_done;
    bit data_done;
    axi_acquire();
    @(negedge clk);
    while (axi_edge_seen !== 1'b1) @(negedge clk);
    changed        = 1'b0;
    write_done     = 1'b0;
    read_done      = 1'b0;
    response_done  = 1'b0;
    data_done      = 1'b0;
    write_edge     = -1;
    read_edge      = -1;
    write_response = 2'b11;
    status         = 32'hDEAD_DEAD;
    axil_awaddr    = ADDR_START;
    axil_wdata     = 32'h1;
    axil_wstrb     = 4'hF;
    axil_araddr    = ADDR_STATUS;
    axil_awvalid   = 1'b1;
    axil_wvalid    = 1'b1;
    axil_arvalid   = 1'b1;
    axil_bready    = 1'b1;
    axil_rready    = 1'b1;

    for (int steps = 0; steps < 400 && !(response_done && data_done); steps++) begin
      if (!changed && axil_awready === 1'b1 && axil_arready === 1'b1 &&
          axil_phase === (change_edge == 1 ? 1'b1 : 1'b0)) begin
        set_core_reset(level);
        changed = 1'b1;
      end
      if (axil_phase === 1'b1) begin
        if (write_done && axil_bvalid === 1'b1) begin
          write_response = axil_bresp;
          response_done  = 1'b1;
        end
        if (read_done && axil_rvalid === 1'b1) begin
          status    = axil_rdata;
          data_done = 1'b1;
        end
        if (!write_done && axil_awready === 1'b1 && axil_wready === 1'b1) begin
          write_done = 1'b1;
          write_edge = changed ? cycle + 1 - core_change_cycle : -1;
        end
        if (!read_done && axil_arready === 1'b1) begin
          read_done = 1'b1;
          read_edge = changed ? cycle + 1 - core_change_cycle : -1;
        end
      end
      @(negedge clk);
      if (write_done) begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
      end
      if (read_done) axil_arvalid = 1'b0;
    end

    axi_release();
    if (!changed) fail($sformatf("rst_core_n never set to %b: START and STATUS readies did not meet", level));
    if (!(response_done && data_done)) fail("START and STATUS around a core reset edge did not complete");
  endtask

  // Judges the START and STATUS read of access_at_core_edge
  task automatic check_core_edge_access(input string name, input longint expected_edge,
                                        input logic [1:0] expected_response, input logic expected_bit,
                                        input longint write_edge, input longint read_edge,
                                        input logic [1:0] write_response, input logic [31:0] status);
    if (write_edge != expected_edge || read_edge != expected_edge)
      fail($sformatf("%s: START taken at edge %0d and STATUS at edge %0d, expected edge %0d",
                     name, write_edge, read_edge, expected_edge));
    if (write_response !== expected_response || status[8] !== expected_bit)
      fail($sformatf("%s: START response %b, expected %b, STATUS %h, expected bit 8 at %b",
                     name, write_response, expected_response, status, expected_bit));
    $display("%s: START %b and STATUS %h taken at edges %0d and %0d", name, write_response, status,
             write_edge, read_edge);
  endtask

  task automatic restart_program(input int first_job);
    program_first_job = first_job;
    jobs_started      = first_job;
    last_activity     = cycle;
    traffic_active    = 1'b1;
    fork
      program_jobs();
    join_none
    @(negedge clk);
  endtask

  task automatic test_reset_core();
    int          midpoint;
    int          pass_middle;
    longint      release_cycle;
    longint      start_edge;
    longint      read_edge;
    logic [31:0] data;
    logic [1:0]  response;
    load_case("small");
    midpoint    = last_job_midpoint();
    cycle_limit = 300000;

    // START and STATUS on edge 1 of a quiet core reset and of its release
    write_expect(ADDR_JOB_COUNT, {8'h0, job_memory[0][39:16]}, 4'hF, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, {16'h0, job_memory[0][15:0]}, 4'hF, RESP_OKAY);
    access_at_core_edge(1'b0, REFUSED_LAST_EDGE, start_edge, read_edge, response, data);
    check_core_edge_access("edge 1 after rst_core_n falls", REFUSED_LAST_EDGE, RESP_SLVERR, 1'b1,
                           start_edge, read_edge, response, data);
    repeat (10) @(negedge clk);
    access_at_core_edge(1'b1, REFUSED_LAST_EDGE, start_edge, read_edge, response, data);
    check_core_edge_access("edge 1 after rst_core_n rises", REFUSED_LAST_EDGE, RESP_SLVERR, 1'b1,
                           start_edge, read_edge, response, data);
    repeat (20) @(negedge clk);
    read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0004, RESP_OKAY);
    write_expect(ADDR_ERROR, 32'h4, 4'hF, RESP_OKAY);
    if (in_ready !== 1'b0) fail("in_ready high after two refused STARTs");

    // Core reset alone while pass 1 of the last job streams in
    start_traffic();
    pass_middle = (job_first_beat(job_total - 1) + job_first_beat(job_total - 1) + beat_total) / 2 - 32;
    while (!(beat_index >= pass_middle && in_valid === 1'b1 && in_ready === 1'b1)) @(negedge clk);
    if (expect_done()) fail("the case ended before the core reset");
    program_abort = 1'b1;
    assert_resets(1'b1, 1'b0);
    $display("core reset asserted at cycle %0d, beat %0d of %0d, expect line %0d of %0d",
             cycle, beat_index, beat_total, expect_index, expect_total);
    while (program_busy) @(negedge clk);
    program_abort  = 1'b0;
    traffic_active = 1'b0;
    while (cycle < core_change_cycle + LOGIC_CLEAR_EDGE) @(negedge clk);

    // Register interface during the core reset
    read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, RESP_OKAY);
    read_expect(ADDR_STATUS, 32'h0000_011C, 32'h0000_0100, RESP_OKAY);
    read_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, programmed_count, RESP_OKAY);
    read_expect(ADDR_JOB_TAG, 32'hFFFF_FFFF, programmed_tag, RESP_OKAY);
    read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, completions_all, RESP_OKAY);
    write_expect(ADDR_JOB_COUNT, {8'h0, job_memory[0][39:16]}, 4'hF, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, {16'h0, job_memory[0][15:0]}, 4'hF, RESP_OKAY);
    write_expect(ADDR_START, 32'h1, 4'hF, RESP_SLVERR);
    read_expect(ADDR_ERROR, 32'h0000_0004, 32'h0000_0004, RESP_OKAY);
    write_expect(ADDR_ERROR, 32'h4, 4'hF, RESP_OKAY);
    start_refusals = 0;
    repeat (10) @(negedge clk);

    // Release with beat 0 offered throughout, and START and STATUS on
    // release edge 2, the first that takes a job
    sink_check = 1'b0;
    checker_restart();
    sink_check = 1'b1;
    beat_index = 0;
    fill_restart();
    in_first_cycle = -1;
    in_ready_rise  = -1;
    access_at_core_edge(1'b1, START_OKAY_EDGE, start_edge, read_edge, response, data);
    release_cycle = core_change_cycle;
    check_core_edge_access("edge 2 after rst_core_n rises", START_OKAY_EDGE, RESP_OKAY, 1'b0,
                           start_edge, read_edge, response, data);
    restart_program(1);
    while (in_first_cycle < 0) @(negedge clk);
    $display("after the core reset: START taken at edge %0d, in_ready high at edge %0d, first beat at edge %0d",
             start_edge, in_ready_rise - release_cycle, in_first_cycle - release_cycle);
    if (in_ready_rise - release_cycle - start_edge != START_READY_EDGE ||
        in_first_cycle - release_cycle != FIRST_BEAT_EDGE)
      fail($sformatf("after the core reset: in_ready high %0d edges after the START, first beat at edge %0d, expected %0d and %0d",
                     in_ready_rise - release_cycle - start_edge, in_first_cycle - release_cycle,
                     START_READY_EDGE, FIRST_BEAT_EDGE));
    wait_case_done();
    repeat (100) @(negedge clk);
    traffic_active = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
    read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, completions_all, RESP_OKAY);
    read_expect(ADDR_LAST_TAG, 32'hFFFF_FFFF, {last_completion[45:44], 14'h0, last_completion[61:46]}, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'h0000_0007, {29'h0, start_refusals != 0, 2'b00}, RESP_OKAY);
    $display("after the core reset: %0d records, %0d descriptors", records_seen, descriptors_seen);

    // Both resets together while the last job sends its output, with a beat
    // held on the out_ link so that its offer must last to edge 2
    start_traffic();
    wait_expect_line(midpoint);
    out_hold_records = 0;
    repeat (2) @(negedge clk);
    while (out_valid !== 1'b1) @(negedge clk);
    if (expect_done()) fail("the last job ended before both resets");
    program_abort = 1'b1;
    axi_abort     = 1'b1;
    assert_resets(1'b1, 1'b1);
    $display("both resets asserted at cycle %0d, expect line %0d of %0d", cycle, expect_index, expect_total);
    while (cycle < core_change_cycle + LAST_TRANSFER_EDGE) begin
      if (out_valid !== 1'b1)
        fail($sformatf("held out_ beat withdrawn at edge %0d of the core reset", cycle - core_change_cycle));
      @(negedge clk);
    end
    out_hold_records = -1;
    while (program_busy || axi_busy) @(negedge clk);
    program_abort  = 1'b0;
    traffic_active = 1'b0;
    repeat (30) @(negedge clk);
    axi_abort  = 1'b0;
    sink_check = 1'b0;
    checker_restart();
    sink_check = 1'b1;
    beat_index = 0;
    fill_restart();
    release_resets(1'b1, 1'b1);
    release_cycle  = core_change_cycle;
    start_refusals = 0;
    completions_all = 0;

    // First access on the first accepting edge
    timed_access(1'b1, ADDR_JOB_COUNT, {8'h0, job_memory[0][39:16]}, release_cycle + LAST_TRANSFER_EDGE,
                 release_cycle, data, response, start_edge);
    if (response !== RESP_OKAY || start_edge != AXIL_FIRST_EDGE)
      fail($sformatf("first write after both resets: taken at edge %0d (first accepting edge %0d), response %b",
                     start_edge, AXIL_FIRST_EDGE, response));
    $display("first write after both resets taken at edge %0d", start_edge);
    resume_phase_check();
    write_expect(ADDR_JOB_TAG, {16'h0, job_memory[0][15:0]}, 4'hF, RESP_OKAY);
    write_expect(ADDR_START, 32'h1, 4'hF, RESP_OKAY);
    restart_program(1);
    wait_case_done();
    check_final_registers(1'b1);
  endtask

  task automatic test_reset_axil();
    int          job_beats;
    longint      release_cycle;
    longint      accept_edge;
    logic [31:0] data;
    logic [1:0]  response;
    bit          accepted;
    int          counted;
    int          last_counted;
    load_case("edge");
    job_beats   = first_job_beats();
    cycle_limit = 300000;

    // A write in flight when the AXI reset arrives, with both jobs taken
    start_traffic();
    while (program_busy || beat_index < job_beats + 64) @(negedge clk);
    if (expect_done()) fail("the case ended before the AXI reset");
    axi_acquire();
    axi_step();
    axil_awaddr = ADDR_JOB_TAG;
    axil_wdata  = 32'h0000_BEEF;
    axil_wstrb  = 4'hF;
    axil_bready = 1'b0;
    accepted    = 1'b0;
    for (int steps = 0; steps < AXI_TIMEOUT && !accepted; steps++) begin
      axil_awvalid = 1'b1;
      axil_wvalid  = 1'b1;
      accepted     = axil_awready === 1'b1 && axil_wready === 1'b1;
      axi_step();
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    if (!accepted) fail("JOB_TAG write before the AXI reset was not accepted");
    axi_step();
    if (axil_bvalid !== 1'b1) fail("no write response pending when the AXI reset arrives");

    // Asserted just after an axi_clk edge, so edge 2 is marked and the
    // response is cleared at an unmarked edge 3
    set_axil_reset(1'b0);
    $display("AXI reset asserted at cycle %0d with a write response pending", cycle);

    // The pending response holds to the clearing edge, then response and
    // read ready are offered from the first edge with no transfer
    while (cycle < axil_change_cycle + LAST_TRANSFER_EDGE) begin
      if (axil_bvalid !== 1'b1)
        fail($sformatf("BVALID withdrawn at edge %0d of the AXI reset", cycle - axil_change_cycle));
      @(negedge clk);
    end
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    repeat (40) @(negedge clk);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_busy    = 1'b0;
    release_resets(1'b0, 1'b1);
    release_cycle = axil_change_cycle;

    // Read of ID offered from release edge 3, taken on the first accepting edge
    timed_access(1'b0, ADDR_ID, 32'h0, release_cycle + LAST_TRANSFER_EDGE, release_cycle,
                 data, response, accept_edge);
    if (accept_edge != AXIL_FIRST_EDGE || response !== RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("first read after the AXI reset: taken at edge %0d (first accepting edge %0d), %h response %b",
                     accept_edge, AXIL_FIRST_EDGE, data, response));
    $display("first read after the AXI reset taken at edge %0d", accept_edge);
    resume_phase_check();

    // Registers back at their reset values while the jobs go on
    read_expect(ADDR_JOB_TAG, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    wait_case_done();
    repeat (100) @(negedge clk);
    traffic_active = 1'b0;

    // Only completions after the reset count
    counted      = 0;
    last_counted = -1;
    for (int i = 0; i < completions_seen && i < JOB_DEPTH; i++) begin
      if (completion_cycle[i] > axil_quiet_from - LAST_TRANSFER_EDGE - 4 &&
          completion_cycle[i] < release_cycle + AXIL_FIRST_EDGE + 4)
        fail($sformatf("completion %0d at cycle %0d lies too close to the AXI reset to judge", i, completion_cycle[i]));
      if (completion_cycle[i] >= release_cycle + RECORD_FIRST_EDGE) begin
        counted++;
        last_counted = i;
      end
    end
    read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
    read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, counted, RESP_OKAY);
    if (last_counted == completions_seen - 1)
      read_expect(ADDR_LAST_TAG, 32'hFFFF_FFFF, {last_completion[45:44], 14'h0, last_completion[61:46]}, RESP_OKAY);
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    $display("edge with an AXI reset: %0d records, %0d descriptors, %0d completions after the reset",
             records_seen, descriptors_seen, counted);
  endtask

  // ==========================================================================
  // STATUS and START tests
  // ==========================================================================
  longint in_ready_rise     = -1;
  logic   in_ready_previous = 1'b0;
  int     case_beats        = 0;
  int     expect_stop       = 0;
  longint start_latency     = 6;

  always @(negedge clk) begin
    if (in_ready === 1'b1 && in_ready_previous !== 1'b1 && in_ready_rise < 0) in_ready_rise = cycle;
    in_ready_previous = in_ready;
  end

  // First expect line of job number job, counted from 0
  function automatic int job_first_line(input int job);
    int seen;
    seen = 0;
    if (job == 0) return 0;
    for (int i = 0; i < expect_total; i++)
      if (expect_memory[i][71:68] == ITEM_DESC && expect_memory[i][63:62] == DESC_COMPLETION) begin
        seen++;
        if (seen == job) return i + 1;
      end
    return expect_total;
  endfunction

  // Offers the beats of one job of the loaded case and expects its output
  task automatic replay_job(input int job);
    stream_run    = 1'b0;
    beat_total    = case_beats;
    beat_index    = job_first_beat(job);
    beat_total    = job_first_beat(job + 1);
    checker_restart();
    expect_index  = job_first_line(job);
    expect_stop   = job_first_line(job + 1);
    fill_restart();
    last_activity = cycle;
    stream_run    = 1'b1;
  endtask

  task automatic wait_job_done(input string name, input int limit);
    int waited;
    waited = 0;
    while (!(expect_index >= expect_stop && !group_open && beat_index >= beat_total) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: job not done after %0d cycles (beat %0d of %0d, expect line %0d)",
                     name, limit, beat_index, beat_total, expect_index));
  endtask

  task automatic wait_descriptor_offer(input string name);
    int waited;
    waited = 0;
    while (!(desc_valid === 1'b1 && next_kind() == ITEM_DESC) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) fail($sformatf("%s: no completion descriptor offered", name));
  endtask

  task automatic read_status_busy(input string when, input int count);
    logic [31:0] data;
    logic [1:0]  response;
    for (int i = 0; i < count; i++) begin
      axi_read(ADDR_STATUS, data, response);
      if (response !== RESP_OKAY || data[1] !== 1'b1)
        fail($sformatf("STATUS %h (response %b) %s, expected bit 1 set", data, response, when));
    end
  endtask

  task automatic test_status_busy();
    logic [31:0] data;
    logic [1:0]  response;
    longint      offer;
    longint      accept;
    longint      transfer;
    longint      busy_last;
    longint      idle_first;
    load_case("registers");
    case_beats     = beat_total;
    traffic_active = 1'b1;

    // Output held after 27 of the 40 records
    write_expect(ADDR_JOB_COUNT, {8'h0, job_memory[0][39:16]}, 4'hF, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, {16'h0, job_memory[0][15:0]}, 4'hF, RESP_OKAY);
    out_hold_records = 27;
    replay_job(0);
    write_expect(ADDR_START, 32'h1, 4'hF, RESP_OKAY);
    while (records_seen < 27) @(negedge clk);
    repeat (200) @(negedge clk);
    if (out_valid !== 1'b1 || records_seen >= 40)
      fail($sformatf("out_ link not waiting with records left (%0d of 40 sent)", records_seen));
    read_status_busy("with records waiting on the out_ link", 8);

    // Completion descriptor held
    desc_open_cycle  = 64'h7FFF_FFFF_FFFF_FFFF;
    out_hold_records = -1;
    wait_descriptor_offer("job of 40");
    repeat (50) @(negedge clk);
    read_status_busy("with the completion descriptor waiting", 8);

    // Idle once the descriptor has left
    @(negedge clk);
    desc_open_cycle = cycle + 1;
    while (completions_seen == 0) @(negedge clk);
    transfer = completion_cycle[0];
    timed_access(1'b0, ADDR_STATUS, 32'h0, transfer + STATUS_IDLE_EDGE - 1, 0, data, response, accept);
    if (response !== RESP_OKAY || (data & 32'h0000_011F) !== 32'h0)
      fail($sformatf("STATUS %h (response %b) accepted %0d edges after the completion descriptor, expected 0",
                     data, response, accept - transfer));
    wait_job_done("job of 40", 2000);

    // STATUS reads around the transfer of the completion descriptor
    // The release of desc_ready is stepped against a read offered at a fixed
    // point, and each read is judged by its measured distance from the
    // transfer.
    busy_last  = -100;
    idle_first = 100;
    write_expect(ADDR_JOB_COUNT, {8'h0, job_memory[1][39:16]}, 4'hF, RESP_OKAY);
    write_expect(ADDR_JOB_TAG, {16'h0, job_memory[1][15:0]}, 4'hF, RESP_OKAY);
    for (int step = 0; step < 9; step++) begin
      desc_open_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      replay_job(1);
      write_expect(ADDR_START, 32'h1, 4'hF, RESP_OKAY);
      wait_descriptor_offer("job of 4");
      @(negedge clk);
      while (axi_edge_seen !== 1'b1) @(negedge clk);
      offer           = cycle;
      desc_open_cycle = offer + 1 + step;
      timed_access(1'b0, ADDR_STATUS, 32'h0, offer + 2, 0, data, response, accept);
      while (completions_seen == 0) @(negedge clk);
      transfer = completion_cycle[0];
      if (response !== RESP_OKAY)
        fail($sformatf("STATUS read: response %b", response));
      if (data[1]) begin
        if (accept - transfer > busy_last) busy_last = accept - transfer;
      end else begin
        if (accept - transfer < idle_first) idle_first = accept - transfer;
      end
      if (accept <= transfer && data[1] !== 1'b1)
        fail($sformatf("STATUS %h accepted at edge %0d relative to the completion descriptor, expected bit 1 set",
                       data, accept - transfer));
      if (accept - transfer >= STATUS_IDLE_EDGE && data[1] !== 1'b0)
        fail($sformatf("STATUS %h accepted at edge %0d relative to the completion descriptor, expected bit 1 clear",
                       data, accept - transfer));
      wait_job_done("job of 4", 2000);
    end
    if (busy_last >= idle_first)
      fail($sformatf("STATUS bit 1 set at %0d edges after the completion descriptor, clear at %0d",
                     busy_last, idle_first));
    $display("STATUS bit 1 after the completion descriptor: set up to edge %0d, clear from edge %0d",
             busy_last, idle_first);

    desc_open_cycle = 0;
    repeat (20) @(negedge clk);
    traffic_active = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
  endtask

  // START offered so that its AW/W handshake at the register interface lands
  // on edge handshake_edge of an AXI reset, or with no reset when that is 0.
  // With hazard set, the handshake is on an edge 3 that axil_phase does not
  // mark, so only the open clock gate sees it and the master keeps offering.
  // The reset input falls where the handshake delay measured with no reset
  // puts it, and the caller checks the accepting edge afterwards.
  task automatic start_near_axil_reset(input int handshake_edge, input bit hazard,
                                       output longint accept_edge, output longint fall_cycle,
                                       output int responses, output logic [1:0] response,
                                       output bit ready_at_edge2);
    longint offer;
    bit     fallen;
    bit     risen;
    bit     taken;
    bit     done;
    axi_acquire();
    @(negedge clk);
    while (axi_edge_seen !== 1'b1) @(negedge clk);
    offer          = cycle;
    fall_cycle     = offer + start_latency - handshake_edge - (hazard ? 1 : 0);
    fallen         = handshake_edge == 0;
    risen          = fallen;
    taken          = 1'b0;
    done           = 1'b0;
    accept_edge    = -1;
    responses      = 0;
    response       = 2'b11;
    ready_at_edge2 = 1'b0;
    in_ready_rise  = -1;
    axil_awaddr    = ADDR_START;
    axil_wdata     = 32'h1;
    axil_wstrb     = 4'hF;
    axil_awvalid   = 1'b1;
    axil_wvalid    = 1'b1;
    axil_bready    = 1'b1;

    for (int steps = 0; steps < 300 && !done; steps++) begin
      if (!fallen && cycle == fall_cycle - 1) begin
        assert_resets(1'b0, 1'b1);
        fallen = 1'b1;
      end else if (fallen && !risen && cycle == fall_cycle + 7) begin
        release_resets(1'b0, 1'b1);
        risen = 1'b1;
      end else begin
        @(negedge clk);
      end
      if (taken) begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
      end
      if (handshake_edge != 0 && cycle == fall_cycle + 2) ready_at_edge2 = axil_awready === 1'b1;
      if (axil_phase === 1'b1) begin
        if (axil_bvalid === 1'b1) begin
          responses++;
          response = axil_bresp;
        end
        if (!taken && axil_awvalid && axil_awready === 1'b1 && axil_wready === 1'b1) begin
          taken       = 1'b1;
          accept_edge = cycle + 1;
        end
      end
      done = risen && taken && responses != 0 && cycle > accept_edge + 20;
      if (handshake_edge != 0 && !hazard)
        done = risen && cycle > fall_cycle + 8 + AXIL_FIRST_EDGE + 20;
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axi_busy     = 1'b0;
    if (handshake_edge == 0 && taken) start_latency = accept_edge - offer;
    if (handshake_edge != 0) resume_phase_check();
  endtask

  task automatic test_reset_axil_start();
    int          handshake_edge;
    bit          hazard;
    string       name;
    longint      accept_edge;
    longint      fall_cycle;
    longint      normal_latency;
    longint      reset_edge;
    int          responses;
    logic [1:0]  response;
    bit          ready_at_edge2;
    logic [31:0] done_before;
    logic [31:0] done_expected;
    logic [31:0] done_after;
    logic [31:0] tag_after;
    logic [1:0]  tag_response;
    load_case("registers");
    case_beats     = beat_total;
    normal_latency = -1;
    traffic_active = 1'b1;

    // Sub-case 0 has no reset and gives the handshake timing for the others
    for (int subcase = 0; subcase < 5; subcase++) begin
      handshake_edge = subcase < 4 ? subcase : 3;
      hazard         = subcase == 4;
      if (handshake_edge == 0)
        name = "START with no reset";
      else if (hazard)
        name = "START on unmarked edge 3 of an AXI reset";
      else
        name = $sformatf("START on edge %0d of an AXI reset", handshake_edge);

      write_expect(ADDR_JOB_COUNT, {8'h0, job_memory[1][39:16]}, 4'hF, RESP_OKAY);
      write_expect(ADDR_JOB_TAG, {16'h0, job_memory[1][15:0]}, 4'hF, RESP_OKAY);
      read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);
      axi_read(ADDR_DONE_COUNT, done_before, response);
      replay_job(1);
      start_near_axil_reset(handshake_edge, hazard, accept_edge, fall_cycle, responses, response,
                            ready_at_edge2);
      reset_edge = accept_edge - fall_cycle;

      // Handshake placement and response
      if (accept_edge < 0) fail($sformatf("%s: never accepted", name));
      if (handshake_edge == 0) begin
        if (responses != 1 || response !== RESP_OKAY)
          fail($sformatf("%s: %0d write responses, last %b, expected one OKAY", name, responses, response));
      end else if (!hazard) begin
        if (reset_edge != handshake_edge)
          fail($sformatf("%s: accepted at edge %0d of the reset", name, reset_edge));
        if (responses != 0)
          fail($sformatf("%s: %0d write responses after the reset cleared the interface", name, responses));
      end

      // The held START meets the JOB_COUNT that the reset cleared, so it is
      // refused. A job queued from the unmarked edge would take the beats of
      // the START that follows, and that START's job would never end.
      if (hazard) begin
        if (!ready_at_edge2 || accept_edge <= axil_change_cycle)
          fail($sformatf("%s: awready at edge 2 %b, accepted at edge %0d of the reset, expected after the release",
                         name, ready_at_edge2, reset_edge));
        if (responses != 1 || response !== RESP_SLVERR)
          fail($sformatf("%s: %0d write responses, last %b, expected one SLVERR", name, responses, response));
        repeat (30) @(negedge clk);
        if (in_ready_rise >= 0)
          fail($sformatf("%s: in_ready rose %0d edges after the unmarked edge", name, in_ready_rise - fall_cycle - 3));
        read_expect(ADDR_JOB_COUNT, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
        read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h4, RESP_OKAY);
        write_expect(ADDR_ERROR, 32'h4, 4'hF, RESP_OKAY);
        write_expect(ADDR_JOB_COUNT, {8'h0, job_memory[1][39:16]}, 4'hF, RESP_OKAY);
        write_expect(ADDR_JOB_TAG, {16'h0, job_memory[1][15:0]}, 4'hF, RESP_OKAY);
        start_near_axil_reset(0, 1'b0, accept_edge, fall_cycle, responses, response, ready_at_edge2);
        if (responses != 1 || response !== RESP_OKAY)
          fail($sformatf("%s: START after the reset: %0d write responses, last %b, expected one OKAY",
                         name, responses, response));
      end

      // The job runs once, with the latency of a START outside a reset
      while (in_ready_rise < 0 && cycle < accept_edge + 200) @(negedge clk);
      if (in_ready_rise < 0) begin
        fail($sformatf("%s: in_ready did not rise within 200 cycles of the accepting edge", name));
        stream_run = 1'b0;
        repeat (20) @(negedge clk);
        continue;
      end
      if (handshake_edge == 0) normal_latency = in_ready_rise - accept_edge;
      if (handshake_edge == 0 || hazard)
        $display("%s: in_ready high %0d clk edges after the accepting edge", name, in_ready_rise - accept_edge);
      else
        $display("%s: accepted at edge %0d of the reset, in_ready high %0d clk edges after it", name,
                 reset_edge, in_ready_rise - accept_edge);
      if (in_ready_rise - accept_edge != START_READY_EDGE || in_ready_rise - accept_edge != normal_latency)
        fail($sformatf("%s: in_ready high %0d edges after the accepting edge, expected %0d",
                       name, in_ready_rise - accept_edge, START_READY_EDGE));
      wait_job_done(name, 2000);
      repeat (30) @(negedge clk);
      if (in_ready !== 1'b0) fail($sformatf("%s: in_ready high after the job, so a second job was queued", name));
      read_expect(ADDR_STATUS, 32'h0000_011F, 32'h0, RESP_OKAY);

      // Registers count only a completion after the reset
      done_expected = handshake_edge == 0 ? done_before + 1 : 32'd1;
      read_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, done_expected, RESP_OKAY);
      read_expect(ADDR_LAST_TAG, 32'hFFFF_FFFF, {16'h0, job_memory[1][15:0]}, RESP_OKAY);
      read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, RESP_OKAY);
    end

    // Completion descriptor held over an AXI reset and sent on release edge
    // 2, which is not recorded, or on edge 3, which is
    for (longint record_edge = RECORD_FIRST_EDGE - 1; record_edge <= RECORD_FIRST_EDGE; record_edge++) begin
      name = $sformatf("completion on edge %0d after rst_axil_n rises", record_edge);
      write_expect(ADDR_JOB_COUNT, {8'h0, job_memory[1][39:16]}, 4'hF, RESP_OKAY);
      write_expect(ADDR_JOB_TAG, {16'h0, job_memory[1][15:0]}, 4'hF, RESP_OKAY);
      desc_open_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      replay_job(1);
      write_expect(ADDR_START, 32'h1, 4'hF, RESP_OKAY);
      wait_descriptor_offer(name);
      assert_resets(1'b0, 1'b1);
      repeat (8) @(negedge clk);
      release_resets(1'b0, 1'b1);
      desc_open_cycle = axil_change_cycle + record_edge - 1;
      resume_phase_check();
      while (completions_seen == 0 && cycle < axil_change_cycle + 100) @(negedge clk);
      if (completions_seen == 0 || completion_cycle[0] - axil_change_cycle != record_edge)
        fail($sformatf("%s: sent at edge %0d", name, completions_seen == 0 ? -1 : completion_cycle[0] - axil_change_cycle));
      wait_job_done(name, 2000);
      desc_open_cycle = 0;
      repeat (20) @(negedge clk);
      done_expected = record_edge >= RECORD_FIRST_EDGE ? 32'd1 : 32'd0;
      axi_read(ADDR_DONE_COUNT, done_after, response);
      axi_read(ADDR_LAST_TAG, tag_after, tag_response);
      if (done_after !== done_expected || tag_after !== (done_expected != 0 ? {16'h0, job_memory[1][15:0]} : 32'h0) ||
          response !== RESP_OKAY || tag_response !== RESP_OKAY)
        fail($sformatf("%s: DONE_COUNT %h and LAST_TAG %h, expected %h and %h", name, done_after, tag_after,
                       done_expected, done_expected != 0 ? {16'h0, job_memory[1][15:0]} : 32'h0));
      $display("%s: DONE_COUNT %0d, LAST_TAG %h", name, done_after, tag_after);
    end
    traffic_active = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  task automatic run_test(input string name);
    case (name)
      "workload":         test_workload();
      "idle":             test_idle();
      "small":            test_named_case("small");
      "edge":             test_named_case("edge");
      "clustered":        test_named_case("clustered");
      "degenerate":       test_named_case("degenerate");
      "spill":            test_named_case("spill");
      "errors":           test_named_case("errors");
      "random":           test_random();
      "axil":             test_axil();
      "reset_core":       test_reset_core();
      "reset_axil":       test_reset_axil();
      "status_busy":      test_status_busy();
      "reset_axil_start": test_reset_axil_start();
      default:            fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    string list;
    int    first;
    parse_options();
    seed_random(seed);
    for (int i = 0; i < JOB_DEPTH; i++) begin
      completion_cycle[i] = 0;
      completion_time[i]  = 0.0;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    power_on();

    // Tests named in one run, separated by commas, follow each other without
    // a reset between them, because the sign-off bench takes at most twelve
    // runs.
    list  = test_name;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_test(list.substr(first, i - 1));
        first = i + 1;
      end
    finish_run();
  end

endmodule
