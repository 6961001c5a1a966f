// Self-checking top-level testbench of bp_search, one scenario per +test name;
// a comma-separated list runs its scenarios in turn.
module bp_search_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bp_search_pkg::*;

  // write-back timing
  localparam int WRITEBACK_LAG = 0;
  localparam int WRITEBACK_DEADLINE = 1;
  localparam int WRITEBACK_RANDOM = 2;
  localparam int WRITEBACK_HELD = 3;

  // case storage, with room for the tall frame
  localparam int TALL_ROWS = 1040;
  localparam int MAX_BLOCKS = 16 * TALL_ROWS;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_XFERS = 64;
  localparam int MAX_ERRORS = 10;

  // fabric clock
  localparam real HCLK_HALF_NS = 1.25;
  localparam real HCLK_PHASE_NS = 1.13;

  // a core clock below the fabric clock, for the crossing
  localparam real SLOW_CORE_NS = 6.1;

  // Processes other than the always blocks drive the ports this long after
  // a clock edge. Simulators differ in whether such a process runs before
  // or after the edge's own updates, so nothing is driven at the edge itself.
  localparam real HOLD_NS = 0.05;

  // minimum reset lengths
  localparam int CORE_RESET_EDGES = 16;
  localparam int CORE_RESET_HCLK_EDGES = 4;
  localparam int FABRIC_RESET_EDGES = 4;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_FRAME = 12'h004;
  localparam logic [11:0] ADDR_QP = 12'h008;
  localparam logic [11:0] ADDR_LAMBDA0 = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_BLOCKS = 12'h024;
  localparam logic [11:0] ADDR_ID = 12'h028;
  localparam logic [31:0] FRAME_RESET = 32'h0001_0010;

  // The ID word comes from the design file's bench defines. Without the
  // define the bench does not build, so a stale value cannot pass.
  localparam logic [31:0] ID_VALUE = `EXPECTED_ID;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] BYTE = 3'b000;
  localparam logic [2:0] HALFWORD = 3'b001;
  localparam logic [2:0] WORD = 3'b010;

  // ports
  logic clk_core;
  logic hclk;
  logic rst_core_n;
  logic hresetn;
  logic pix_valid;
  logic pix_ready;
  logic [32:0] pix_data;
  logic rec_valid;
  logic [32:0] rec_data;
  logic dec_valid;
  logic dec_ready;
  logic [63:0] dec_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bp_search dut (
    .clk_core (clk_core),
    .hclk (hclk),
    .rst_core_n (rst_core_n),
    .hresetn (hresetn),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data (pix_data),
    .rec_valid (rec_valid),
    .rec_data (rec_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data (dec_data),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .ahb_hrdata (ahb_hrdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run settings
  string test_list;
  string run_names [$];
  string test_name;
  string case_name;
  int seed;
  real core_period_ns;
  real nominal_period_ns;
  real core_high_ns;
  real core_low_ns;

  // case data
  logic [31:0] frames_mem [0:8*MAX_FRAMES];
  logic [31:0] counts_mem [0:2];
  logic [3:0] qp_mem [0:MAX_BLOCKS-1];
  logic par_mem [0:MAX_BLOCKS-1];
  logic [32:0] pix_mem [0:16*MAX_BLOCKS-1];
  logic [32:0] rec_mem [0:16*MAX_BLOCKS-1];
  logic [63:0] dec_mem [0:2*MAX_BLOCKS-1];

  // frames of the case
  int frame_count;
  int block_count;
  int frame_first [0:MAX_FRAMES-1];
  int frame_blocks [0:MAX_FRAMES-1];
  bit frame_restart [0:MAX_FRAMES-1];
  logic [31:0] frame_geometry [0:MAX_FRAMES-1];
  logic [31:0] frame_lambda [0:MAX_FRAMES-1][0:3];
  int frame_line_blocks [0:MAX_FRAMES-1];
  bit frame_odd_flip [0:MAX_FRAMES-1];
  int block_frame [0:MAX_BLOCKS-1];

  // per-block timing
  int last_pixel_cycle [0:MAX_BLOCKS-1];
  int decided_cycle [0:MAX_BLOCKS-1];

  // status of the run
  string failed_runs;
  int errors;
  bit finished;
  int cycle;
  int hclk_cycle;
  int last_progress;
  int watchdog_cycles;
  bit judge_core;
  bit judge_fabric;

  // traffic settings
  int pixel_gap_pct;
  int ready_pct;
  int writeback_mode;
  int writeback_lag;
  int writeback_gap_pct;
  int writeback_late_factor;
  bit safe_config;
  bit partial_blocks;
  bit toggle_mix;
  bit full_rate;
  bit blocks_reads;
  bit decoy_writes;
  bit lane_config;
  bit lane_enable;
  int enable_pattern;

  // random streams, one per process
  logic [31:0] random_pixel;
  logic [31:0] random_decision;
  logic [31:0] random_writeback;
  logic [31:0] random_main;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int draw(input int range);
    random_main = xorshift(random_main);
    return int'(random_main % 32'(range));
  endfunction

  // errors and the end of a run
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%0d decision beats checked", beats_checked);
    if (errors == 0 && failed_runs == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      if (errors != 0)
        $error("%0d errors in run %s", errors, test_name);
      else
        $error("errors in earlier runs:%s", failed_runs);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR at %.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    finish_run();
  endtask

  function automatic string beat_fields(input logic [63:0] beat);
    // two formats, since one simulator misreads a format built by concatenation
    return {$sformatf("cost %0d bits %0d vec_left %0d vec_right %0d shared %0d pair %0d parity_err %0d qp %0d",
                      beat[15:0], beat[20:16], beat[34:28], beat[27:21], beat[35], beat[36], beat[37], beat[41:38]),
            $sformatf(" col %0d row %0d frame_odd %0d row_end %0d frame_end %0d", beat[49:42], beat[60:50], beat[61],
                      beat[62], beat[63])};
  endfunction

  // clocks and cycle counts
  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Simulation time in ps. $realtime goes through a real variable first,
  // because one simulator truncates it to whole ns inside the cast.
  function automatic longint time_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // time of the last clk_core edge and the period before it, in ps
  longint core_edge_ps;
  longint core_period_ps;

  always @(posedge clk_core) begin
    core_period_ps = time_ps() - core_edge_ps;
    core_edge_ps = time_ps();
  end

  // watchdog
  always @(posedge clk_core) begin
    if (!finished && cycle > watchdog_cycles)
      fatal($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    if (!finished && cycle - last_progress > 6000)
      fatal("watchdog: no pixel, decision, write-back or bus transfer for 6000 core cycles");
  end

  // case loading
  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name};
    $readmemh({dir, "/frames.hex"}, frames_mem);
    $readmemh({dir, "/counts.hex"}, counts_mem);
    $readmemh({dir, "/qp.hex"}, qp_mem);
    $readmemh({dir, "/par.hex"}, par_mem);
    $readmemh({dir, "/pix.hex"}, pix_mem);
    $readmemh({dir, "/rec.hex"}, rec_mem);
    $readmemh({dir, "/dec.hex"}, dec_mem);
    case_name = name;
    index_frames();
  endtask

  // frame tables from frames.hex
  task automatic index_frames();
    int f;
    int b;
    int first;
    frame_count = int'(frames_mem[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES)
      fatal($sformatf("case %s: %0d frames, the bench takes 1 to %0d", case_name, frame_count, MAX_FRAMES));
    first = 0;
    for (f = 0; f < frame_count; f++) begin
      frame_geometry[f] = {5'd0, frames_mem[8*f+2][10:0], 7'd0, frames_mem[8*f+1][8:0]};
      frame_line_blocks[f] = int'(frames_mem[8*f+1]);
      if (frame_line_blocks[f] < 16)
        frame_line_blocks[f] = 16;
      if (frame_line_blocks[f] > 256)
        frame_line_blocks[f] = 256;
      for (int i = 0; i < 4; i++)
        frame_lambda[f][i] = frames_mem[8*f+3+i];
      frame_blocks[f] = int'(frames_mem[8*f+7]);
      frame_restart[f] = frames_mem[8*f+8][0] || f == 0;
      frame_first[f] = first;
      frame_odd_flip[f] = 0;
      first += frame_blocks[f];
    end
    block_count = first;
    if (block_count > MAX_BLOCKS)
      fatal($sformatf("case %s: %0d blocks, the bench takes %0d", case_name, block_count, MAX_BLOCKS));
    if (counts_mem[0] != 32'(block_count) || counts_mem[1] != 32'(16 * block_count)
        || counts_mem[2] != 32'(2 * block_count))
      fatal($sformatf("case %s: counts.hex does not match frames.hex (%0d blocks)", case_name, block_count));
    for (f = 0; f < frame_count; f++)
      for (b = frame_first[f]; b < frame_first[f] + frame_blocks[f]; b++)
        block_frame[b] = f;
    watchdog_cycles = cycle + 30000 + 10 * 16 * block_count;
    $display("case %s: %0d frames, %0d blocks", case_name, frame_count, block_count);
  endtask

  // The tall frame is the tall case's 16 x 3 frame stretched to the given rows.
  // Every row of that case holds the same pixels and write-back, so every
  // row after the first searches the same blocks against the same row above.
  // Rows 1 to rows - 2 then decide as case row 1, the last row as case row 2,
  // and only the row field of the beats changes.
  task automatic load_tall(input int rows);
    int source;
    int block;
    int from;
    logic [63:0] beat;
    load_case("tall");
    if (frame_count != 1 || frames_mem[1] != 32'd16 || frames_mem[2] != 32'd3)
      fatal("bench: the tall case must be one frame of 16 x 3 blocks");

    // from the last row up, so that case rows 1 and 2 are read before they are overwritten
    for (int r = rows - 1; r >= 0; r--) begin
      source = r == 0 ? 0 : (r == rows - 1 ? 2 : 1);
      for (int c = 0; c < 16; c++) begin
        block = 16 * r + c;
        from = 16 * source + c;
        qp_mem[block] = qp_mem[from];
        par_mem[block] = par_mem[from];
        for (int i = 0; i < 16; i++) begin
          pix_mem[16 * block + i] = pix_mem[16 * from + i];
          rec_mem[16 * block + i] = rec_mem[16 * from + i];
        end
        for (int k = 0; k < 2; k++) begin
          beat = dec_mem[2 * from + k];
          beat[60:50] = 11'(r);
          dec_mem[2 * block + k] = beat;
        end
      end
    end

    frames_mem[2] = 32'(rows);
    frames_mem[7] = 32'(16 * rows);
    counts_mem[0] = 32'(16 * rows);
    counts_mem[1] = 32'(256 * rows);
    counts_mem[2] = 32'(32 * rows);
    case_name = $sformatf("tall (%0d rows)", rows);
    index_frames();
  endtask

  // deadline of a block's write-back, from its second decision beat
  function automatic int writeback_deadline(input int block);
    return 16 * frame_line_blocks[block_frame[block]] - 170;
  endfunction

  // ------------------------------------------------------------------
  // pixel source

  int pixel_next;
  int pixel_stop;
  int junk_left;
  bit source_hold;
  bit pixel_is_junk;
  int pixel_gap_left;
  int block_fill;
  bit ready_prev;
  bit ready_rule;
  bit ready_rearm;
  bit no_accept;
  int first_accept_cycle;

  always @(posedge clk_core) begin : pixel_source
    bit taken;
    bit gap;
    taken = pix_valid === 1'b1 && pix_ready === 1'b1;

    // pix_ready rules
    if (judge_core && rst_core_n && ready_rule) begin
      if (ready_prev && pix_ready !== 1'b1 && block_fill != 0)
        fail($sformatf("pix_ready fell inside a block, after pixel %0d of it", block_fill));
      if (full_rate && pix_valid === 1'b1 && pix_ready !== 1'b1)
        fail("pix_ready low at full throughput");
    end
    ready_prev = pix_ready === 1'b1;

    if (taken) begin
      last_progress = cycle;
      if (no_accept)
        fail("a pixel was taken while ENABLE is clear, or before the core was configured");
      block_fill = (block_fill + 1) % 16;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      if (ready_rearm)
        ready_rule = 1;
      if (pixel_is_junk) begin
        junk_left--;
      end else begin
        if (pixel_next % 16 == 15)
          last_pixel_cycle[pixel_next / 16] = cycle;
        pixel_next++;
      end
    end

    random_pixel = xorshift(random_pixel);
    gap = 0;
    if (pixel_gap_left > 0) begin
      pixel_gap_left--;
      gap = 1;
    end else if (pixel_gap_pct > 0) begin
      gap = random_pixel % 100 < 32'(pixel_gap_pct);
      if (random_pixel[31:22] < 10'd12)
        pixel_gap_left = 10 + int'(random_pixel[21:16]);
    end

    if (source_hold) begin
      pix_valid <= 1'b0;
      pix_data <= {random_pixel, random_pixel[0]};
    end else if (pix_valid === 1'b1 && !taken) begin
      // held until taken
    end else if (junk_left > 0 && !gap) begin
      pix_valid <= 1'b1;
      pix_data <= {random_pixel, random_pixel[5]};
      pixel_is_junk = 1;
    end else if (junk_left == 0 && pixel_next < pixel_stop && !gap) begin
      pix_valid <= 1'b1;
      pix_data <= pix_mem[pixel_next];
      pixel_is_junk = 0;
    end else begin
      pix_valid <= 1'b0;
      pix_data <= {random_pixel, random_pixel[9]};
    end
  end

  // ------------------------------------------------------------------
  // decision sink

  int beat_next;
  int ready_stall_left;
  bit beat_pending;
  logic [63:0] beat_prev;
  int worst_latency;
  int blocks_decided;
  int beats_checked;
  bit parity_seen;

  // a block whose row_end bit is read rather than checked, and its value
  int free_row_end_block;
  bit free_row_end;

  always @(posedge clk_core) begin : decision_sink
    int block;
    logic [63:0] expected;
    int latency;

    if (judge_core && beat_pending && rst_core_n && (dec_valid !== 1'b1 || dec_data !== beat_prev))
      fail($sformatf("decision beat withdrawn or changed before it was taken: was %h, now valid %b data %h",
                     beat_prev, dec_valid, dec_data));

    if (judge_core && dec_valid === 1'b1 && dec_ready) begin
      last_progress = cycle;
      block = beat_next / 2;
      if (beat_next >= 2 * block_count || block >= pixel_next / 16) begin
        fail($sformatf("decision beat %h with no block to decide (%s)", dec_data, beat_fields(dec_data)));
      end else begin
        expected = dec_mem[beat_next];
        expected[61] = expected[61] ^ frame_odd_flip[block_frame[block]];
        if (block == free_row_end_block) begin
          if (beat_next % 2 == 0)
            free_row_end = dec_data[62];
          expected[62] = free_row_end;
        end
        if (dec_data !== expected) begin
          fail($sformatf("decision beat %0d (block %0d, frame %0d) is %h, expected %h", beat_next, block,
                         block_frame[block], dec_data, expected));
          if (errors <= MAX_ERRORS) begin
            $display("  got      %s", beat_fields(dec_data));
            $display("  expected %s", beat_fields(expected));
          end
        end
        beats_checked++;
        if (dec_data[37] === 1'b1)
          parity_seen = 1;
        if (beat_next % 2 == 1) begin
          decided_cycle[block] = cycle;
          latency = cycle - last_pixel_cycle[block];
          if (latency > worst_latency)
            worst_latency = latency;
          blocks_decided++;
        end
        beat_next++;
      end
    end

    beat_pending = judge_core && dec_valid === 1'b1 && !dec_ready && rst_core_n;
    beat_prev = dec_data;

    random_decision = xorshift(random_decision);
    if (ready_pct >= 100) begin
      dec_ready <= 1'b1;
    end else if (ready_stall_left > 0) begin
      ready_stall_left--;
      dec_ready <= 1'b0;
    end else begin
      if (random_decision[31:22] < 10'd8)
        ready_stall_left = 20 + int'(random_decision[21:15]);
      dec_ready <= random_decision % 100 < 32'(ready_pct);
    end
  end

  // ------------------------------------------------------------------
  // reconstructed write-back

  int writeback_block;
  int writeback_beat;
  bit writeback_hold;
  int writeback_start;
  int writeback_gap_left;
  int writeback_misses;
  bit parity_request;
  bit parity_wanted;
  bit parity_core;

  // first cycle at which a block's write-back may arrive
  function automatic int writeback_first_arrival(input int block);
    case (writeback_mode)
      WRITEBACK_DEADLINE: return decided_cycle[block] + writeback_late_factor * writeback_deadline(block) - 15;
      WRITEBACK_RANDOM: return decided_cycle[block] + writeback_lag + int'(random_writeback[27:22]);
      default: return decided_cycle[block] + writeback_lag;
    endcase
  endfunction

  always @(posedge clk_core) begin : writeback_source
    bit send;
    bit gap;
    send = 0;
    if (rec_valid === 1'b1)
      last_progress = cycle;

    random_writeback = xorshift(random_writeback);
    gap = 0;
    if (writeback_gap_left > 0) begin
      writeback_gap_left--;
      gap = 1;
    end else if (writeback_gap_pct > 0) begin
      gap = random_writeback % 100 < 32'(writeback_gap_pct);
      if (random_writeback[31:23] < 9'd5)
        writeback_gap_left = 10 + int'(random_writeback[20:15]);
    end

    if (!writeback_hold && writeback_block < beat_next / 2
        && (writeback_mode != WRITEBACK_HELD || beat_next == 2 * block_count)) begin
      if (writeback_beat == 0) begin
        if (par_mem[writeback_block] !== parity_core) begin
          if (!parity_request) begin
            parity_wanted = par_mem[writeback_block];
            parity_request = 1;
          end
        end else begin
          if (writeback_start < 0)
            writeback_start = writeback_first_arrival(writeback_block);
          send = cycle + 1 >= writeback_start && (writeback_mode == WRITEBACK_DEADLINE || !gap);
        end
      end else begin
        send = writeback_mode == WRITEBACK_DEADLINE || !gap;
      end
    end

    if (writeback_hold) begin
      // port driven by a reset or by hand
    end else if (send) begin
      rec_valid <= 1'b1;
      rec_data <= rec_mem[16 * writeback_block + writeback_beat];
      if (writeback_beat == 15) begin
        if (writeback_mode == WRITEBACK_DEADLINE && cycle + 1 != decided_cycle[writeback_block]
            + writeback_late_factor * writeback_deadline(writeback_block))
          writeback_misses++;
        writeback_beat = 0;
        writeback_block++;
        writeback_start = -1;
      end else begin
        writeback_beat++;
      end
    end else begin
      rec_valid <= 1'b0;
      rec_data <= {random_writeback, random_writeback[3]};
    end
  end

  // ------------------------------------------------------------------
  // core reset monitor

  int core_reset_hclk_edges;

  always @(posedge clk_core) begin
    if (judge_core && rst_core_n === 1'b0 && (pix_ready !== 1'b0 || dec_valid !== 1'b0))
      fail($sformatf("pix_ready %b, dec_valid %b while rst_core_n is low", pix_ready, dec_valid));
  end

  always @(posedge hclk) begin
    if (rst_core_n === 1'b0)
      core_reset_hclk_edges++;
  end

  // ------------------------------------------------------------------
  // AHB bus and its monitor

  logic ahb_data_phase;
  logic ahb_data_write;
  logic ahb_data_idle;
  logic ahb_error_first;
  logic other_ready;
  int fabric_reset_edges;

  assign ahb_hready = (ahb_data_phase || ahb_data_idle) ? ahb_hreadyout : other_ready;

  always @(posedge hclk) begin : ahb_monitor
    if (hresetn === 1'b0)
      fabric_reset_edges++;
    else
      fabric_reset_edges = 0;

    if (judge_fabric) begin
      if (hresetn === 1'b0 && fabric_reset_edges > 1 && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low while hresetn is low");
      if (hresetn === 1'b0 && fabric_reset_edges > 1 && ahb_hrdata !== 32'd0)
        fail("ahb_hrdata not zero while hresetn is low");
      if (hresetn === 1'b1 && ahb_data_phase) begin
        if (ahb_hreadyout !== 1'b1) begin
          if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
            fail($sformatf("wait state without ERROR (hreadyout %b, hresp %b)", ahb_hreadyout, ahb_hresp));
          if (ahb_error_first)
            fail("first ERROR cycle repeated");
        end else begin
          if (ahb_error_first && ahb_hresp !== 1'b1)
            fail("ERROR response dropped hresp in its second cycle");
          if (!ahb_error_first && ahb_hresp !== 1'b0)
            fail("ERROR response without its first cycle (hresp high with hreadyout high)");
        end
        if ((ahb_data_write || ahb_hresp !== 1'b0) && ahb_hrdata !== 32'd0)
          fail($sformatf("ahb_hrdata %h outside a read data phase", ahb_hrdata));
      end else if (hresetn === 1'b1 && fabric_reset_edges == 0) begin
        if (ahb_data_idle && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("IDLE transfer not answered with OKAY and no wait state");
        if (ahb_hresp !== 1'b0)
          fail("ahb_hresp high outside a data phase");
        if (ahb_hrdata !== 32'd0)
          fail($sformatf("ahb_hrdata %h outside a read data phase", ahb_hrdata));
      end
    end

    if (hresetn !== 1'b1) begin
      ahb_data_phase <= 1'b0;
      ahb_data_idle <= 1'b0;
      ahb_error_first <= 1'b0;
    end else begin
      ahb_error_first <= ahb_data_phase && ahb_hreadyout === 1'b0;
      if (ahb_hready === 1'b1) begin
        ahb_data_phase <= ahb_hsel && ahb_htrans[1];
        ahb_data_idle <= ahb_hsel && !ahb_htrans[1];
        ahb_data_write <= ahb_hwrite;
      end
    end
  end

  // ------------------------------------------------------------------
  // AHB master

  int xfer_count;
  bit xfer_sel [0:MAX_XFERS-1];
  logic [1:0] xfer_trans [0:MAX_XFERS-1];
  logic [11:0] xfer_addr [0:MAX_XFERS-1];
  bit xfer_write [0:MAX_XFERS-1];
  logic [2:0] xfer_size [0:MAX_XFERS-1];
  logic [31:0] xfer_wdata [0:MAX_XFERS-1];
  bit xfer_given [0:MAX_XFERS-1];
  bit xfer_taken [0:MAX_XFERS-1];
  bit xfer_ok [0:MAX_XFERS-1];
  logic [31:0] xfer_expect [0:MAX_XFERS-1];
  logic [31:0] xfer_mask [0:MAX_XFERS-1];
  logic [31:0] xfer_rdata [0:MAX_XFERS-1];
  bit xfer_resp [0:MAX_XFERS-1];
  bit xfer_cancel [0:MAX_XFERS-1];
  int xfer_waits [0:MAX_XFERS-1];
  int xfer_end [0:MAX_XFERS-1];

  // register file as the bench expects it
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_frame;
  logic [31:0] shadow_qp;
  logic [31:0] shadow_lambda [0:3];

  task automatic shadow_reset();
    shadow_ctrl = 32'd0;
    shadow_frame = FRAME_RESET;
    shadow_qp = 32'd0;
    for (int i = 0; i < 4; i++)
      shadow_lambda[i] = 32'd0;
  endtask

  function automatic logic [31:0] reg_bits(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0003;
      ADDR_FRAME: return 32'h07FF_01FF;
      ADDR_QP: return 32'h0000_000F;
      12'h010, 12'h014, 12'h018, 12'h01C: return 32'hFFFF_FFFF;
      ADDR_STATUS: return 32'h0000_000F;
      ADDR_BLOCKS: return 32'h0000_FFFF;
      ADDR_ID: return 32'hFFFF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  // bit mask of the byte lanes that a transfer of this size carries
  function automatic logic [31:0] lane_bits(input logic [11:0] addr, input logic [2:0] size);
    case (size)
      BYTE: return 32'h0000_00FF << (8 * addr[1:0]);
      HALFWORD: return addr[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit reg_access_ok(input logic [11:0] addr, input bit write, input logic [2:0] size);
    if (size > WORD || (size == HALFWORD && addr[0]) || (size == WORD && addr[1:0] != 2'b00))
      return 0;
    case ({addr[11:2], 2'b00})
      ADDR_CTRL, ADDR_FRAME, ADDR_QP, 12'h010, 12'h014, 12'h018, 12'h01C: return 1;
      ADDR_STATUS, ADDR_BLOCKS, ADDR_ID: return !write;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return shadow_ctrl;
      ADDR_FRAME: return shadow_frame;
      ADDR_QP: return shadow_qp;
      12'h010, 12'h014, 12'h018, 12'h01C: return shadow_lambda[addr[3:2]];
      ADDR_ID: return ID_VALUE;
      default: return 32'd0;
    endcase
  endfunction

  task automatic xfer_add(input bit sel, input logic [1:0] trans, input logic [11:0] addr, input bit write,
                          input logic [2:0] size, input logic [31:0] wdata);
    if (xfer_count < MAX_XFERS) begin
      xfer_sel[xfer_count] = sel;
      xfer_trans[xfer_count] = trans;
      xfer_addr[xfer_count] = addr;
      xfer_write[xfer_count] = write;
      xfer_size[xfer_count] = size;
      xfer_wdata[xfer_count] = wdata;
      xfer_given[xfer_count] = 0;
      xfer_cancel[xfer_count] = 0;
    end
    xfer_count++;
  endtask

  // The last queued transfer is offered in the first cycle of the ERROR
  // response ahead of it and withdrawn in the second, so it is never taken.
  task automatic xfer_cancel_last();
    xfer_cancel[xfer_count-1] = 1;
  endtask

  // a read whose value the caller gives
  task automatic xfer_expect_last(input logic [31:0] value, input logic [31:0] mask);
    xfer_expect[xfer_count-1] = value;
    xfer_mask[xfer_count-1] = mask;
    xfer_given[xfer_count-1] = 1;
  endtask

  // expected answers, in bus order, and the register file after the writes
  task automatic xfer_prepare();
    logic [31:0] value;
    logic [31:0] lanes;
    logic [11:0] word;
    if (xfer_count > MAX_XFERS)
      fatal("bench: too many queued bus transfers");
    for (int i = 0; i < xfer_count; i++) begin
      xfer_taken[i] = xfer_sel[i] && xfer_trans[i][1] && !xfer_cancel[i];
      xfer_ok[i] = reg_access_ok(xfer_addr[i], xfer_write[i], xfer_size[i]);
      if (xfer_cancel[i] && (i == 0 || !xfer_taken[i-1] || xfer_ok[i-1]))
        fatal("bench: a withdrawn transfer must follow a transfer that ends with ERROR");
      if (!xfer_given[i]) begin
        xfer_expect[i] = 32'd0;
        xfer_mask[i] = 32'd0;
      end
      if (xfer_taken[i] && xfer_ok[i]) begin
        word = {xfer_addr[i][11:2], 2'b00};
        lanes = lane_bits(xfer_addr[i], xfer_size[i]);
        value = (shadow_value(word) & ~lanes) | (xfer_wdata[i] & lanes & reg_bits(word));
        if (xfer_write[i]) begin
          case (word)
            ADDR_CTRL: shadow_ctrl = value;
            ADDR_FRAME: shadow_frame = value;
            ADDR_QP: shadow_qp = value;
            default: shadow_lambda[word[3:2]] = value;
          endcase
        end else if (!xfer_given[i]) begin
          // a read of any size returns the whole word
          if (word != ADDR_STATUS && word != ADDR_BLOCKS) begin
            xfer_expect[i] = shadow_value(word);
            xfer_mask[i] = 32'hFFFF_FFFF;
          end else begin
            xfer_mask[i] = ~reg_bits(word);
          end
        end
      end
    end
  endtask

  task automatic ahb_present(input int i);
    ahb_hsel <= xfer_sel[i];
    ahb_htrans <= xfer_trans[i];
    ahb_haddr <= xfer_addr[i];
    ahb_hwrite <= xfer_write[i];
    ahb_hsize <= xfer_size[i];
  endtask

  task automatic ahb_present_idle();
    random_main = xorshift(random_main);
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_haddr <= random_main[11:0];
    ahb_hwrite <= random_main[12];
    ahb_hsize <= random_main[15:13];
  endtask

  // Runs the queued transfers back to back, sampling the bus in an always
  // block so that every simulator sees the values from before the edge.
  localparam int MASTER_IDLE = 0;
  localparam int MASTER_START = 1;
  localparam int MASTER_RUN = 2;

  int master_state;
  int master_issued;
  int master_done;
  int master_current;
  int master_waits;
  bit master_busy;
  realtime master_start_time;

  always @(posedge hclk) begin : ahb_engine
    if (master_state == MASTER_START) begin
      ahb_present(0);
      master_state = MASTER_RUN;
    end else if (master_state == MASTER_RUN && $realtime != master_start_time) begin
      if (master_busy) begin
        if (ahb_hreadyout === 1'b1) begin
          xfer_resp[master_current] = ahb_hresp === 1'b1;
          xfer_rdata[master_current] = ahb_hrdata;
          xfer_waits[master_current] = master_waits;
          xfer_end[master_current] = hclk_cycle;
          master_done++;
          master_busy = 0;
          master_waits = 0;
          last_progress = cycle;
        end else if (++master_waits > 4) begin
          fatal($sformatf("bus transfer to %h never ends", xfer_addr[master_current]));
        end else if (master_issued < xfer_count && xfer_cancel[master_issued]) begin
          // address changed for the second ERROR cycle
          xfer_resp[master_issued] = 0;
          xfer_rdata[master_issued] = 32'd0;
          xfer_waits[master_issued] = 0;
          master_done++;
          master_issued++;
          if (master_issued < xfer_count)
            ahb_present(master_issued);
          else
            ahb_present_idle();
        end
      end
      if (ahb_hready === 1'b1 && master_issued < xfer_count) begin
        if (xfer_cancel[master_issued])
          fatal($sformatf("bench: withdrawn transfer to %h reached an address phase with hready high",
                          xfer_addr[master_issued]));
        if (xfer_taken[master_issued]) begin
          master_current = master_issued;
          master_busy = 1;
          random_main = xorshift(random_main);
          ahb_hwdata <= xfer_write[master_issued] ? xfer_wdata[master_issued] : random_main;
        end else begin
          xfer_resp[master_issued] = 0;
          xfer_rdata[master_issued] = 32'd0;
          master_done++;
        end
        master_issued++;
        if (master_issued < xfer_count)
          ahb_present(master_issued);
        else
          ahb_present_idle();
      end
      if (master_done >= xfer_count) begin
        master_state = MASTER_IDLE;
      end
    end
  end

  // set by the runs that also check every answer's wait cycles and read data bits
  bit answer_checks;

  task automatic xfer_check(input string what);
    for (int i = 0; i < xfer_count; i++) begin
      if (!xfer_taken[i])
        continue;
      if (answer_checks && xfer_waits[i] != (xfer_ok[i] ? 0 : 1))
        fail($sformatf("%s: %s %h size %0d ended after %0d wait cycles, expected %0d", what,
                       xfer_write[i] ? "write" : "read", xfer_addr[i], xfer_size[i], xfer_waits[i],
                       xfer_ok[i] ? 0 : 1));
      if (answer_checks && $isunknown(xfer_rdata[i]))
        fail($sformatf("%s: %s %h size %0d gave read data %h with unknown bits", what,
                       xfer_write[i] ? "write" : "read", xfer_addr[i], xfer_size[i], xfer_rdata[i]));
      if (xfer_resp[i] != !xfer_ok[i])
        fail($sformatf("%s: %s %h size %0d answered %s, expected %s", what, xfer_write[i] ? "write" : "read",
                       xfer_addr[i], xfer_size[i], xfer_resp[i] ? "ERROR" : "OKAY", xfer_ok[i] ? "OKAY" : "ERROR"));
      else if (xfer_ok[i] && !xfer_write[i] && ((xfer_rdata[i] ^ xfer_expect[i]) & xfer_mask[i]) != 0)
        fail($sformatf("%s: read %h returned %h, expected %h (mask %h)", what, xfer_addr[i], xfer_rdata[i],
                       xfer_expect[i], xfer_mask[i]));
    end
  endtask

  // the master is one process, and callers hand it the queued transfers
  bit xfer_start;
  bit xfer_align;
  string xfer_what;

  // With align clear the first address phase is driven at once, so the
  // next edge samples it.
  initial begin : ahb_master
    xfer_start = 0;
    forever begin
      wait (xfer_start);
      xfer_prepare();
      master_issued = 0;
      master_done = 0;
      master_busy = 0;
      master_waits = 0;
      if (xfer_align) begin
        master_state = MASTER_START;
      end else begin
        ahb_present(0);
        master_start_time = $realtime;
        master_state = MASTER_RUN;
      end
      wait (master_state == MASTER_IDLE);
      xfer_check(xfer_what);
      xfer_count = 0;
      xfer_start = 0;
    end
  end

  task automatic xfer_go(input string what, input bit align = 1);
    xfer_what = what;
    xfer_align = align;
    xfer_start = 1;
    wait (!xfer_start);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    xfer_add(1, NONSEQ, addr, 1, WORD, value);
    xfer_go("register write");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
    xfer_go("register read");
    value = xfer_rdata[0];
  endtask

  task automatic cfg_wait_idle();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      if (++reads > 300)
        fatal("STATUS.CFG_BUSY stays high");
    end while (status[0] !== 1'b0);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      if (++reads > 40) begin
        fail($sformatf("STATUS.%s never reads %0d", what, value));
        return;
      end
    end while (status[bit_index] !== value);
  endtask

  task automatic check_blocks_near(input string what);
    logic [31:0] value;
    reg_read(ADDR_BLOCKS, value);
    if (int'(value[15:0]) > blocks_decided || int'(value[15:0]) < blocks_decided - 3)
      fail($sformatf("%s: BLOCKS reads %0d, %0d blocks decided", what, value[15:0], blocks_decided));
  endtask

  // ------------------------------------------------------------------
  // byte and halfword writes

  // four-bit lane mask widened to the data bits
  function automatic logic [31:0] lane_word(input logic [3:0] mask);
    return {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
  endfunction

  function automatic logic [2:0] piece_size(input logic [3:0] mask);
    case ($countones(mask))
      1: return BYTE;
      2: return HALFWORD;
      default: return WORD;
    endcase
  endfunction

  function automatic logic [1:0] piece_offset(input logic [3:0] mask);
    for (int n = 0; n < 4; n++)
      if (mask[n])
        return 2'(n);
    return 2'd0;
  endfunction

  // one refused transfer, of a kind picked at random
  task automatic queue_error();
    int kind;
    int offset;
    int oversize;
    logic [31:0] data;
    kind = draw(6);
    offset = draw(4);
    oversize = 3 + draw(5);
    random_main = xorshift(random_main);
    data = random_main;
    case (kind)
      0: xfer_add(1, NONSEQ, ADDR_STATUS + 12'(offset), 1, BYTE, data);
      1: xfer_add(1, NONSEQ, 12'h028 + 12'(offset), 1, BYTE, data);
      2: xfer_add(1, NONSEQ, ADDR_QP + 12'd3, 1, HALFWORD, data);
      3: xfer_add(1, NONSEQ, ADDR_FRAME + 12'd2, 1, WORD, data);
      4: xfer_add(1, NONSEQ, ADDR_LAMBDA0, 1, 3'(oversize), data);
      default: xfer_add(1, NONSEQ, 12'h048, 0, HALFWORD, 32'd0);
    endcase
  endtask

  // Writes the value as pieces that together cover the four lanes, in
  // random order, with random data on the lanes that a piece leaves out.
  // A refused transfer goes just ahead of the first byte piece, so that the
  // piece is taken in the second cycle of the ERROR response. STATUS and
  // the register are read back after the last piece.
  task automatic queue_pieces(input logic [11:0] addr, input logic [31:0] value);
    logic [3:0] masks [0:3];
    logic [3:0] swap;
    logic [31:0] lanes;
    logic [1:0] trans;
    int count;
    int split;
    int pick;
    bit error_done;

    // LINE_BLOCKS always goes in two byte writes
    split = addr == ADDR_FRAME ? 2 + 2 * draw(2) : draw(5);
    case (split)
      0: masks = '{4'b1111, 4'b0000, 4'b0000, 4'b0000};
      1: masks = '{4'b0011, 4'b1100, 4'b0000, 4'b0000};
      2: masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000};
      3: masks = '{4'b0011, 4'b0100, 4'b1000, 4'b0000};
      default: masks = '{4'b0001, 4'b0010, 4'b1100, 4'b0000};
    endcase
    count = 0;
    while (count < 4 && masks[count] != 4'b0000)
      count++;

    // shuffle
    for (int i = count - 1; i > 0; i--) begin
      pick = draw(i + 1);
      swap = masks[i];
      masks[i] = masks[pick];
      masks[pick] = swap;
    end

    error_done = 0;
    for (int i = 0; i < count; i++) begin
      if (!error_done && piece_size(masks[i]) == BYTE) begin
        queue_error();
        error_done = 1;
      end
      trans = draw(2) == 0 ? NONSEQ : SEQ;
      lanes = lane_word(masks[i]);
      random_main = xorshift(random_main);
      xfer_add(1, trans, addr + 12'(piece_offset(masks[i])), 1, piece_size(masks[i]),
               (value & lanes) | (random_main & ~lanes));
    end
    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_expect_last(32'd1, 32'hFFFF_FFF1);
    xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
  endtask

  // a configuration write, in pieces when lane_config is set
  task automatic queue_register(input logic [11:0] addr, input logic [31:0] value);
    if (lane_config)
      queue_pieces(addr, value);
    else
      xfer_add(1, NONSEQ, addr, 1, WORD, value);
  endtask

  // clear and set sizes of successive ENABLE changes
  function automatic logic [2:0] enable_size(input bit value);
    case (enable_pattern % 6)
      0: return value ? WORD : BYTE;
      1: return value ? BYTE : WORD;
      2: return value ? BYTE : HALFWORD;
      3: return value ? HALFWORD : BYTE;
      4: return BYTE;
      default: return HALFWORD;
    endcase
  endfunction

  // A CTRL write of ENABLE. With lane_enable set its size follows
  // enable_size, PAR_INJECT keeps its value and every unlisted bit is random.
  task automatic queue_enable(input bit value);
    if (!lane_enable) begin
      xfer_add(1, NONSEQ, ADDR_CTRL, 1, WORD, {shadow_ctrl[31:1], value});
      return;
    end
    random_main = xorshift(random_main);
    xfer_add(1, NONSEQ, ADDR_CTRL, 1, enable_size(value), {random_main[31:2], shadow_ctrl[1], value});
    if (value)
      enable_pattern++;
  endtask

  // CTRL writes that leave lane 0 out, with ENABLE and PAR_INJECT driven
  // opposite to their values on hwdata
  task automatic queue_ctrl_upper();
    logic [11:0] offsets [0:3];
    logic [2:0] sizes [0:3];
    offsets = '{12'h001, 12'h002, 12'h003, 12'h002};
    sizes = '{BYTE, BYTE, BYTE, HALFWORD};
    for (int i = 0; i < 4; i++) begin
      random_main = xorshift(random_main);
      xfer_add(1, NONSEQ, ADDR_CTRL + offsets[i], 1, sizes[i], {random_main[31:2], ~shadow_ctrl[1], ~shadow_ctrl[0]});
    end
    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_expect_last(32'd1, 32'hFFFF_FFF1);
    xfer_add(1, NONSEQ, ADDR_CTRL, 0, WORD, 32'd0);
  endtask

  // every register read as a word
  task automatic queue_register_reads();
    for (int r = 0; r < 7; r++)
      xfer_add(1, NONSEQ, r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3)), 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
  endtask

  // ------------------------------------------------------------------
  // agent: configuration changes that traffic waits for

  bit parity_checked;

  // a frame started with LINE_BLOCKS half-written, whose lane 0 is still to come
  int half_frame;
  bit half_pending;

  task automatic agent_tick();
    logic [31:0] status;
    @(posedge hclk);
    if (parity_request) begin
      if (parity_wanted && !parity_checked) begin
        reg_read(ADDR_STATUS, status);
        if (status[3] !== 1'b0)
          fail("STATUS.PARITY_ERR set before any block was written back with PAR_INJECT");
        parity_checked = 1;
      end
      reg_write(ADDR_CTRL, {30'd0, parity_wanted, shadow_ctrl[0]});
      cfg_wait_idle();
      parity_core = parity_wanted;
      parity_request = 0;
    end
    if (half_pending && xfer_count == 0 && beat_next > 2 * frame_first[half_frame]) begin
      random_main = xorshift(random_main);
      xfer_add(1, NONSEQ, ADDR_FRAME, 1, BYTE, {random_main[31:8], frame_geometry[half_frame][7:0]});
      xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
      xfer_go("lane 0 of LINE_BLOCKS once the frame has started");
      cfg_wait_idle();
      half_pending = 0;
    end
  endtask

  task automatic wait_pixels(input int count);
    while (pixel_next < count)
      agent_tick();
  endtask

  task automatic wait_beats(input int count);
    while (beat_next < count)
      agent_tick();
  endtask

  task automatic wait_writeback(input int blocks);
    while (writeback_block < blocks)
      agent_tick();
  endtask

  task automatic wait_drained();
    wait_pixels(16 * block_count);
    wait_beats(2 * block_count);
    wait_writeback(block_count);
  endtask

  // ------------------------------------------------------------------
  // frame sequencing

  int restarts_done;
  bit write_all;
  bit geometry_done [0:MAX_FRAMES-1];

  function automatic bit lambda_differs(input int f);
    for (int i = 0; i < 4; i++)
      if (shadow_lambda[i] != frame_lambda[f][i])
        return 1;
    return 0;
  endfunction

  // a block at which the pixels must stop for a register write
  function automatic bit is_stop(input int block);
    int f;
    f = block_frame[block];
    if (block == frame_first[f]) begin
      if (frame_restart[f])
        return 1;
      for (int i = 0; i < 4; i++)
        if (frame_lambda[f][i] != frame_lambda[f-1][i])
          return 1;
    end
    return qp_mem[block] != qp_mem[block-1];
  endfunction

  // a frame whose geometry is written while the frame before it runs
  function automatic bit geometry_early(input int f);
    return f > 0 && !frame_restart[f] && frame_geometry[f] != frame_geometry[f-1];
  endfunction

  // LINE_BLOCKS limited as the core runs it
  function automatic int line_limit(input logic [8:0] value);
    if (value < 9'd16)
      return 16;
    if (value > 9'd256)
      return 256;
    return int'(value);
  endfunction

  // The geometry of a frame written while the frame before it runs. For
  // half_frame only FRAME_ROWS and LINE_BLOCKS[8] go in, so that the frame
  // starts with LINE_BLOCKS half-written, and the agent writes lane 0 once
  // the frame has started. The case must hold the frame at the width that
  // the half-written value gives.
  task automatic queue_geometry(input int g);
    logic [31:0] half;
    if (g != half_frame) begin
      queue_register(ADDR_FRAME, frame_geometry[g]);
      return;
    end
    half = {frame_geometry[g][31:8], shadow_frame[7:0]};
    if (half[8:0] == shadow_frame[8:0] || half[8:0] == frame_geometry[g][8:0]
        || line_limit(half[8:0]) != frame_line_blocks[g])
      fatal($sformatf("bench: frame %0d of case %s cannot start with LINE_BLOCKS half-written", g, case_name));
    $display("frame %0d starts with LINE_BLOCKS %0d (limited to %0d), was %0d, lane 0 brings it to %0d", g,
             half[8:0], line_limit(half[8:0]), shadow_frame[8:0], frame_geometry[g][8:0]);
    random_main = xorshift(random_main);
    if (half[31:16] != shadow_frame[31:16])
      xfer_add(1, NONSEQ, ADDR_FRAME + 12'd2, 1, HALFWORD, {half[31:16], random_main[15:0]});
    xfer_add(1, NONSEQ, ADDR_FRAME + 12'd1, 1, BYTE, {random_main[31:16], half[15:8], random_main[7:0]});
    half_pending = 1;
  endtask

  task automatic write_changed(input int f, input int block, input bit all);
    if (all || shadow_frame != frame_geometry[f])
      queue_register(ADDR_FRAME, frame_geometry[f]);
    for (int i = 0; i < 4; i++)
      if (all || shadow_lambda[i] != frame_lambda[f][i])
        queue_register(ADDR_LAMBDA0 + 12'(4 * i), frame_lambda[f][i]);
    if (all || shadow_qp != 32'(qp_mem[block]))
      queue_register(ADDR_QP, 32'(qp_mem[block]));
    if (xfer_count > 0)
      xfer_go("configuration");
  endtask

  task automatic send_partial();
    junk_left = 1 + draw(15);
    while (junk_left > 0)
      agent_tick();
  endtask

  // ENABLE cleared (if set) and set again before frame f
  task automatic restart_frame(input int f);
    int first;
    bit drain;
    bit consecutive;
    first = frame_first[f];
    drain = lambda_differs(f) || shadow_qp != 32'(qp_mem[first]);
    consecutive = toggle_mix ? restarts_done % 2 == 0 : lane_enable;
    if (shadow_ctrl[0]) begin
      if (partial_blocks)
        send_partial();
      ready_rule = 0;
      ready_rearm = 0;
      if (consecutive) begin
        if (drain)
          wait_beats(2 * first);
        write_changed(f, first, 0);
        queue_enable(0);
        queue_enable(1);
        block_fill = 0;
        xfer_go("ENABLE cleared and set in consecutive transfers");
      end else begin
        queue_enable(0);
        xfer_go("register write");
        cfg_wait_idle();
        if (drain)
          wait_beats(2 * first);
        write_changed(f, first, 0);
        block_fill = 0;
        queue_enable(1);
        xfer_go("register write");
      end
      restarts_done++;
    end else begin
      // first configuration: pixels are already offered and must wait
      no_accept = 1;
      ready_rule = 0;
      ready_rearm = 0;
      write_changed(f, first, write_all);
      block_fill = 0;
      queue_enable(1);
      xfer_go("register write");
      no_accept = 0;
      write_all = 1;
    end
    cfg_wait_idle();
    ready_rearm = 1;
  endtask

  // register writes at a stop inside a run of frames
  task automatic change_at(input int block);
    int f;
    f = block_frame[block];
    if (block == frame_first[f] && frame_restart[f]) begin
      restart_frame(f);
      return;
    end
    if (safe_config)
      wait_beats(2 * block - 1);
    if (block == frame_first[f] && !geometry_done[f] && shadow_frame != frame_geometry[f]) begin
      queue_register(ADDR_FRAME, frame_geometry[f]);
      geometry_done[f] = 1;
    end
    if (block == frame_first[f])
      for (int i = 0; i < 4; i++)
        if (shadow_lambda[i] != frame_lambda[f][i])
          queue_register(ADDR_LAMBDA0 + 12'(4 * i), frame_lambda[f][i]);
    if (shadow_qp != 32'(qp_mem[block])) begin
      // a decoy first, so that the real value lands while a transfer is in flight
      if (decoy_writes)
        queue_register(ADDR_QP, 32'(~qp_mem[block]));
      queue_register(ADDR_QP, 32'(qp_mem[block]));
    end
    if (xfer_count > 0) begin
      xfer_go("configuration at a block boundary");
      cfg_wait_idle();
    end
  endtask

  // Plays the whole case. Pixels stop only where a register must change,
  // and a new geometry is written during the frame before it.
  task automatic play_case();
    int block;
    int stop;
    int limit;
    int g;
    for (int f = 0; f < frame_count; f++)
      geometry_done[f] = !geometry_early(f);

    if (!shadow_ctrl[0]) begin
      stop = 1;
      while (stop < block_count && !is_stop(stop))
        stop++;
      pixel_stop = 16 * stop;
    end
    restart_frame(0);

    block = 0;
    while (block < block_count) begin
      stop = block + 1;
      while (stop < block_count && !is_stop(stop))
        stop++;
      while (pixel_next < 16 * stop) begin
        // the next frame's geometry goes in once the frame before it has
        // started, and before that frame's last block
        limit = stop;
        g = block_frame[block] + 1;
        while (g < frame_count && frame_first[g] <= stop && geometry_done[g])
          g++;
        if (g < frame_count && frame_first[g] <= stop) begin
          if (beat_next > 2 * frame_first[g-1]) begin
            queue_geometry(g);
            xfer_go("register write");
            cfg_wait_idle();
            geometry_done[g] = 1;
            continue;
          end
          limit = frame_blocks[g-1] > 1 ? frame_first[g] - 1 : frame_first[g];
        end
        pixel_stop = 16 * limit;
        agent_tick();
      end
      if (blocks_reads)
        check_blocks_near("BLOCKS during traffic");
      if (stop < block_count)
        change_at(stop);
      block = stop;
    end
    wait_drained();
  endtask

  bit play_start;

  initial begin : case_player
    play_start = 0;
    forever begin
      wait (play_start);
      play_case();
      play_start = 0;
    end
  end

  task automatic run_case();
    play_start = 1;
    wait (!play_start);
  endtask

  // back to the start of the case once everything has drained
  task automatic rewind_case();
    pixel_next = 0;
    pixel_stop = 0;
    beat_next = 0;
    writeback_block = 0;
    writeback_beat = 0;
    writeback_start = -1;
    worst_latency = 0;
  endtask

  task automatic final_status(input bit parity_expected);
    logic [31:0] value;
    repeat (12) @(posedge hclk);
    reg_read(ADDR_BLOCKS, value);
    if (value[15:0] != 16'(blocks_decided))
      fail($sformatf("BLOCKS reads %0d after the run, %0d blocks decided since the core reset", value[15:0],
                     blocks_decided % 65536));
    reg_read(ADDR_STATUS, value);
    if (value[2] !== 1'b0)
      fail("STATUS.WB_DROP set although every write-back beat had its decision");
    if (value[3] !== parity_expected)
      fail($sformatf("STATUS.PARITY_ERR reads %b, decisions flagged %b", value[3], parity_expected));
    if (value[1] !== 1'b1)
      fail("STATUS.CORE_READY low after the run");
  endtask

  // ------------------------------------------------------------------
  // resets

  int held_blocks;

  // the core side of the bench follows rst_core_n
  task automatic core_rewind();
    int f;
    int block;
    block = pixel_next / 16;
    if (block >= block_count)
      block = block_count - 1;
    f = block_frame[block];
    source_hold = 1;
    pix_valid = 1'b0;
    junk_left = 0;
    writeback_hold = 1;
    rec_valid = 1'b0;
    beat_pending = 0;
    pixel_next = 16 * frame_first[f];
    beat_next = 2 * frame_first[f];
    writeback_block = frame_first[f];
    writeback_beat = 0;
    writeback_start = -1;
    block_fill = 0;
    ready_rule = 0;
    ready_rearm = 1;
    // frame_odd counts from this frame again
    for (int g = f; g < frame_count && (g == f || !frame_restart[g]); g++)
      frame_odd_flip[g] = dec_mem[2 * frame_first[f]][61];
    held_blocks = blocks_decided;
    blocks_decided = 0;
    parity_seen = 0;
  endtask

  int release_cycle;

  task automatic core_release();
    #(HOLD_NS);
    release_cycle = cycle;
    rst_core_n = 1'b1;
    source_hold = 0;
    writeback_hold = 0;
    pix_valid = pixel_stop > pixel_next;
    pix_data = pix_mem[pixel_next];
    pixel_is_junk = 0;
    first_accept_cycle = -1;
  endtask

  // The callers assert the reset pins, and these two processes hold them
  // for their length and release them, so that the caller can use the
  // bus in the meantime.
  int core_hold_edges;
  bit core_hold_active = 0;
  realtime core_assert_time;
  int fabric_hold_edges;
  bit fabric_hold_active = 0;
  bit fabric_try_write;

  initial begin : core_reset_holder
    int edges;
    int hclk_start;
    forever begin
      wait (core_hold_active);
      edges = 0;
      hclk_start = core_reset_hclk_edges;
      do begin
        @(posedge clk_core);
        edges++;
      end while (edges < core_hold_edges || core_reset_hclk_edges - hclk_start < CORE_RESET_HCLK_EDGES
                 || $realtime - core_assert_time < CORE_RESET_HCLK_EDGES * 2.0 * HCLK_HALF_NS);
      core_release();
      core_hold_active = 0;
    end
  end

  // a write tried during the reset, which must be ignored
  initial begin : fabric_reset_holder
    int edges;
    forever begin
      wait (fabric_hold_active);
      edges = 0;
      do begin
        @(posedge hclk);
        #(HOLD_NS);
        edges++;
        if (fabric_try_write && edges == 1) begin
          ahb_hsel = 1'b1;
          ahb_htrans = NONSEQ;
          ahb_haddr = ADDR_QP;
          ahb_hwrite = 1'b1;
          ahb_hsize = WORD;
        end else if (fabric_try_write) begin
          ahb_hwdata = 32'h0000_000F;
        end
      end while (edges < fabric_hold_edges);
      hresetn = 1'b1;
      fabric_hold_active = 0;
    end
  end

  task automatic assert_core_reset(input int edges);
    rst_core_n = 1'b0;
    core_assert_time = $realtime;
    core_hold_edges = edges;
    core_rewind();
    core_hold_active = 1;
  endtask

  task automatic assert_fabric_reset(input int edges, input bit try_write);
    hresetn = 1'b0;
    shadow_reset();
    fabric_hold_edges = edges;
    fabric_try_write = try_write;
    fabric_hold_active = 1;
  endtask

  // rst_core_n low for its minimum length, asserted between clock edges
  task automatic core_reset_pulse(input bit align, input bit read_during, input bit read_after,
                                  input int low_edges = CORE_RESET_EDGES);
    logic [31:0] value;
    if (align) begin
      @(posedge clk_core);
      #(core_period_ns * (0.1 + 0.08 * draw(10)));
    end
    assert_core_reset(low_edges);
    #(0.02);
    if (pix_ready !== 1'b0 || dec_valid !== 1'b0)
      fail($sformatf("pix_ready %b, dec_valid %b just after rst_core_n fell", pix_ready, dec_valid));
    if (read_during) begin
      // as many reads as end before the release
      @(posedge hclk);
      do begin
        reg_read(ADDR_BLOCKS, value);
        if (int'(value[15:0]) > held_blocks || int'(value[15:0]) < held_blocks - 3)
          fail($sformatf("BLOCKS reads %0d during the core reset, %0d blocks were decided before it",
                         value[15:0], held_blocks));
      end while ($realtime - core_assert_time + 4.0 * 2.0 * HCLK_HALF_NS < low_edges * core_period_ns);
    end
    wait (!core_hold_active);
    if (read_after) begin
      // sampled at the first hclk edge after the release
      xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
      xfer_go("first transfer after the core reset", 0);
      value = xfer_rdata[0];
      if (value[15:0] != 16'd0 && (int'(value[15:0]) > held_blocks || int'(value[15:0]) < held_blocks - 3))
        fail($sformatf("BLOCKS reads %0d just after the core reset, expected 0 or about %0d", value[15:0],
                       held_blocks));
    end
  endtask

  // hresetn low for its minimum length; the transfer right after it must be
  // served, and may be a write that clears ENABLE
  task automatic fabric_reset_pulse(input bit clear_enable);
    @(posedge hclk);
    #(2.0 * HCLK_HALF_NS * (0.1 + 0.08 * draw(10)));
    assert_fabric_reset(FABRIC_RESET_EDGES, 1);
    wait (!fabric_hold_active);
    if (clear_enable)
      xfer_add(1, NONSEQ, ADDR_CTRL, 1, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_QP, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_CTRL, 0, WORD, 32'd0);
    for (int i = 0; i < 4; i++)
      xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'(4 * i), 0, WORD, 32'd0);
    xfer_go("reset values after hresetn, first transfer at the first edge", 0);
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic traffic_defaults();
    pixel_gap_pct = 0;
    ready_pct = 100;
    writeback_mode = WRITEBACK_LAG;
    writeback_lag = 2;
    writeback_gap_pct = 0;
    writeback_late_factor = 1;
    safe_config = 0;
    partial_blocks = 0;
    toggle_mix = 0;
    full_rate = LANES == 8;
    blocks_reads = 0;
    decoy_writes = 0;
    lane_config = 0;
    lane_enable = 0;
  endtask

  // takes effect from the next clock phase
  task automatic set_core_period(input real period_ns);
    core_period_ns = period_ns;
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
  endtask

  task automatic print_figures();
    int span;
    int steady;
    real mean;
    span = last_pixel_cycle[block_count-1] - last_pixel_cycle[2];
    steady = block_count - 3;
    mean = real'(span) / real'(steady);
    $display("FIGURE lanes %0d", LANES);
    if (span % steady == 0)
      $display("FIGURE block_cycles %0d", span / steady);
    else
      $display("FIGURE block_cycles %.3f", mean);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (span != steady * (128 / LANES))
      fail($sformatf("mean block interval %.3f cycles, expected %0d", mean, 128 / LANES));
    if (worst_latency > 128 / LANES + 16)
      fail($sformatf("worst latency %0d cycles, allowed %0d", worst_latency, 128 / LANES + 16));
  endtask

  task automatic run_workload();
    load_case("sustained");
    traffic_defaults();
    run_case();
    print_figures();
    final_status(0);
  endtask

  task automatic check_latency(input string what);
    if (worst_latency > 128 / LANES + 16)
      fail($sformatf("%s: worst latency %0d cycles, allowed %0d", what, worst_latency, 128 / LANES + 16));
  endtask

  task automatic run_plain(input string name, input int lag);
    load_case(name);
    traffic_defaults();
    writeback_lag = lag;
    run_case();
    check_latency(name);
    final_status(parity_seen);
  endtask

  // Three rows of the longest line, then a frame tall enough to set bits 9
  // and 10 of the row field, which also takes BLOCKS past 16,384. Its last 16
  // rows have bit 10 set, so a row change happens with the bit set as well.
  task automatic run_long_line();
    run_plain("long_line", 4);
    rewind_case();
    load_tall(TALL_ROWS);
    run_case();
    check_latency("tall frame");
    final_status(0);
  endtask

  // The second pass runs clk_core slower than hclk and writes a decoy QP just
  // before every real one. The real QP then needs a transfer of its own right
  // after the decoy's, and every block searched after CFG_BUSY has fallen
  // must use it. At this clock a write can reach the core before the block
  // ahead of the stop has started, so the bench waits for that block's first
  // beat.
  task automatic run_qp_change();
    run_plain("qp_change", 2);
    rewind_case();
    set_core_period(SLOW_CORE_NS);
    $display("clk_core period %.1f ns, with a decoy QP written before every QP", SLOW_CORE_NS);
    safe_config = 1;
    decoy_writes = 1;
    run_case();
    final_status(parity_seen);
    set_core_period(nominal_period_ns);
  endtask

  task automatic run_stalls();
    load_case("mixed");
    traffic_defaults();
    pixel_gap_pct = 30;
    ready_pct = 60;
    writeback_mode = WRITEBACK_RANDOM;
    writeback_lag = 2;
    writeback_gap_pct = 25;
    safe_config = 1;
    full_rate = 0;
    run_case();
    final_status(0);
  endtask

  task automatic run_parity();
    load_case("parity");
    traffic_defaults();
    // each PAR_INJECT change holds the write-back for a register write,
    // which may push it past its deadline
    full_rate = 0;
    run_case();
    if (!parity_seen)
      fail("no decision was flagged with parity_err");
    final_status(parity_seen);
    reg_write(ADDR_CTRL, 32'd0);
    cfg_wait_idle();
    wait_status(3, 0, "PARITY_ERR after ENABLE was cleared");
  endtask

  task automatic run_restart();
    load_case("restart");
    traffic_defaults();
    partial_blocks = 1;
    toggle_mix = 1;
    run_case();
    final_status(0);
  endtask

  task automatic run_deadline();
    load_case("sustained");
    traffic_defaults();
    writeback_mode = WRITEBACK_DEADLINE;
    writeback_late_factor = 1;
    run_case();
    $display("write-back ending %0d cycles after the decision (the deadline): worst latency %0d cycles",
             writeback_deadline(0), worst_latency);
    if (writeback_misses != 0)
      fail($sformatf("bench: %0d write-back blocks missed their planned end", writeback_misses));
    if (worst_latency > 128 / LANES + 16)
      fail($sformatf("worst latency %0d cycles at the write-back deadline, allowed %0d", worst_latency,
                     128 / LANES + 16));
    final_status(0);

    rewind_case();
    writeback_late_factor = 3;
    writeback_misses = 0;
    full_rate = 0;
    run_case();
    $display("write-back ending %0d cycles after the decision (beyond the deadline): worst latency %0d cycles",
             3 * writeback_deadline(0), worst_latency);
    final_status(0);

    // One-row frames read only the constant pixel, so no search waits on the
    // write-back. It is held back until the last decision has left, with all
    // 192 blocks in the position queue, and the run must stay at full rate.
    rewind_case();
    load_case("one_row");
    writeback_mode = WRITEBACK_HELD;
    full_rate = LANES == 8;
    run_case();
    check_latency("one-row frames with the write-back held back");
    final_status(0);
  endtask

  // ------------------------------------------------------------------
  // register run

  task automatic regs_reset_values();
    xfer_add(1, NONSEQ, ADDR_CTRL, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_QP, 0, WORD, 32'd0);
    for (int i = 0; i < 4; i++)
      xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'(4 * i), 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_expect_last(32'd0, 32'hFFFF_FFFC);
    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
    xfer_go("reset values");
    // the core is sent the reset image without any write
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();
  endtask

  task automatic regs_write_read();
    logic [11:0] addr;
    logic [31:0] patterns [0:3];
    for (int r = 0; r < 7; r++) begin
      addr = r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3));
      random_main = xorshift(random_main);
      patterns[0] = 32'hFFFF_FFFF;
      patterns[1] = 32'h0000_0000;
      patterns[2] = 32'hA5A5_5A5A;
      patterns[3] = random_main;
      for (int p = 0; p < 4; p++) begin
        xfer_add(1, NONSEQ, addr, 1, WORD, patterns[p]);
        xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
      end
      xfer_go($sformatf("write and read back %h", addr));
    end
    // back-to-back writes, then reads of them all
    for (int r = 1; r < 7; r++) begin
      random_main = xorshift(random_main);
      xfer_add(1, r % 2 ? NONSEQ : SEQ, r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3)), 1, WORD, random_main);
    end
    for (int r = 0; r < 7; r++)
      xfer_add(1, NONSEQ, r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3)), 0, WORD, 32'd0);
    xfer_go("back-to-back writes");
    cfg_wait_idle();
  endtask

  task automatic regs_cfg_busy();
    xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'd9);
    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_expect_last(32'd1, 32'hFFFF_FFF1);
    xfer_go("CFG_BUSY in the transfer after a write");
    cfg_wait_idle();
  endtask

  task automatic regs_errors();
    logic [11:0] unmapped [0:7];
    logic [11:0] misaligned [0:6];
    logic [11:0] mapped [0:7];
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h013, 12'h022};
    mapped = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};

    // one at a time
    for (int i = 0; i < 8; i++) begin
      xfer_add(1, NONSEQ, unmapped[i], 1, WORD, 32'hFFFF_FFFF);
      xfer_go("unmapped write");
      xfer_add(1, NONSEQ, unmapped[i], 0, WORD, 32'd0);
      xfer_go("unmapped read");
    end
    for (int i = 0; i < 7; i++) begin
      xfer_add(1, NONSEQ, misaligned[i], 1, WORD, 32'hFFFF_FFFF);
      xfer_go("misaligned write");
      xfer_add(1, NONSEQ, misaligned[i], 0, WORD, 32'd0);
      xfer_go("misaligned read");
    end
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 8; s++) begin
        if (s == 2)
          continue;
        xfer_add(1, NONSEQ, mapped[i], 1, 3'(s), 32'hFFFF_FFFF);
        xfer_add(1, NONSEQ, mapped[i], 0, 3'(s), 32'd0);
      end
      xfer_go("sub-word and over-word access");
    end
    xfer_add(1, NONSEQ, ADDR_STATUS, 1, WORD, 32'hFFFF_FFFF);
    xfer_go("write to STATUS");
    xfer_add(1, NONSEQ, ADDR_BLOCKS, 1, WORD, 32'hFFFF_FFFF);
    xfer_go("write to BLOCKS");
    xfer_add(1, NONSEQ, ADDR_ID, 1, WORD, 32'hFFFF_FFFF);
    xfer_go("write to ID");
    xfer_add(1, NONSEQ, ADDR_ID, 0, WORD, 32'd0);
    xfer_expect_last(ID_VALUE, 32'hFFFF_FFFF);
    xfer_go("read of ID");

    // errors between good transfers
    xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'd3);
    xfer_add(1, NONSEQ, 12'h00C, 1, WORD, 32'd7);
    xfer_add(1, NONSEQ, ADDR_QP, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_STATUS, 1, WORD, 32'd0);
    xfer_add(1, NONSEQ, 12'h009, 1, WORD, 32'd5);
    xfer_add(1, NONSEQ, ADDR_LAMBDA0, 1, 3'b000, 32'd0);
    xfer_add(1, NONSEQ, ADDR_LAMBDA0, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, 12'h001, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'd11);
    xfer_add(1, NONSEQ, ADDR_QP, 0, WORD, 32'd0);
    xfer_go("errors between good transfers");

    // nothing changed
    for (int i = 0; i < 7; i++)
      xfer_add(1, NONSEQ, mapped[i], 0, WORD, 32'd0);
    xfer_go("registers after the refused transfers");
    cfg_wait_idle();
  endtask

  task automatic regs_bus_cases();
    // transfers the slave must ignore
    xfer_add(0, NONSEQ, ADDR_QP, 1, WORD, 32'd1);
    xfer_add(1, IDLE, ADDR_QP, 1, WORD, 32'd2);
    xfer_add(1, BUSY, ADDR_QP, 1, WORD, 32'd3);
    xfer_add(0, NONSEQ, 12'h0F0, 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_QP, 0, WORD, 32'd0);
    xfer_add(1, SEQ, ADDR_QP, 1, WORD, 32'd6);
    xfer_add(1, SEQ, ADDR_QP, 0, WORD, 32'd0);
    xfer_go("unselected, IDLE, BUSY and SEQ transfers");

    // another slave holds hready low while an unmapped read waits
    @(posedge hclk);
    #(HOLD_NS);
    other_ready = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = 12'h0F0;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    repeat (3) @(posedge hclk);
    #(HOLD_NS);
    other_ready = 1'b1;
    xfer_add(1, NONSEQ, 12'h0F0, 0, WORD, 32'd0);
    xfer_go("unmapped read held by hready", 0);
    cfg_wait_idle();
  endtask

  task automatic regs_wb_drop();
    reg_write(ADDR_CTRL, 32'd1);
    cfg_wait_idle();
    wait_status(2, 0, "WB_DROP before the early write-back");
    writeback_hold = 1;
    @(posedge clk_core);
    #(HOLD_NS);
    rec_valid = 1'b1;
    rec_data = rec_mem[0];
    repeat (3) @(posedge clk_core);
    #(HOLD_NS);
    rec_valid = 1'b0;
    writeback_hold = 0;
    wait_status(2, 1, "WB_DROP after an early write-back");
    reg_write(ADDR_CTRL, 32'd0);
    cfg_wait_idle();
    wait_status(2, 0, "WB_DROP after ENABLE was cleared");
  endtask

  task automatic run_regs();
    load_case("ties");
    traffic_defaults();
    regs_reset_values();
    regs_write_read();
    regs_cfg_busy();
    regs_errors();
    regs_bus_cases();
    regs_wb_drop();

    // writes that merge: only the last image must count
    for (int i = 0; i < 4; i++)
      xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'(4 * i), 1, WORD, ~frame_lambda[0][i]);
    xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, 32'(qp_mem[0]) ^ 32'h5);
    xfer_add(1, NONSEQ, ADDR_FRAME, 1, WORD, 32'h0003_0020);
    write_changed(0, 0, 1);
    write_all = 0;
    blocks_reads = 1;
    run_case();
    final_status(0);
  endtask

  // ------------------------------------------------------------------
  // byte and halfword runs

  // Every size at every alignment, written and read, on every register, on
  // unmapped words and on aliases with haddr[11:6] set. A written piece
  // carries the complement of the register on the lanes it leaves out, and
  // a refused write carries the complement of the register it would alias,
  // so that any stray lane shows in the reads that follow.
  task automatic run_lanes();
    logic [11:0] words [0:17];
    logic [11:0] addr;
    logic [11:0] alias_word;
    logic [31:0] current;
    logic [31:0] lanes;
    logic [31:0] data;
    logic [1:0] trans;
    words = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024,
              12'h028, 12'h03C, 12'h040, 12'h084, 12'h108, 12'h214, 12'h420, 12'h81C};
    traffic_defaults();
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();

    for (int w = 0; w < 18; w++) begin
      alias_word = {6'd0, words[w][5:0]};
      for (int s = 0; s < 8; s++) begin
        for (int a = 0; a < 4; a++) begin
          addr = words[w] | 12'(a);
          current = shadow_value(alias_word);
          lanes = lane_bits(addr, 3'(s));
          trans = draw(2) == 0 ? NONSEQ : SEQ;
          random_main = xorshift(random_main);
          if (reg_access_ok(addr, 1, 3'(s)))
            data = (random_main & lanes) | (~current & ~lanes);
          else
            data = ~current;
          xfer_add(1, trans, addr, 1, 3'(s), data);
          xfer_add(1, NONSEQ, addr, 0, 3'(s), 32'd0);
          xfer_go($sformatf("size %0d at %h", s, addr));
        end
        queue_register_reads();
        xfer_go($sformatf("registers after size %0d at %h", s, words[w]));
      end
    end

    // no decision, so BLOCKS reads 0 at every size
    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, BYTE, 32'd0);
    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
    xfer_add(1, NONSEQ, ADDR_BLOCKS + 12'd2, 0, HALFWORD, 32'd0);
    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
    xfer_go("BLOCKS without traffic");
    cfg_wait_idle();
  endtask

  // The restart case three times: its restarts clear and set ENABLE in
  // consecutive byte, halfword and word writes in the first two passes, and
  // in the third pass every other restart waits for CFG_BUSY in between.
  // A partial block goes ahead of every restart, so a toggle that is lost
  // shifts every later block.
  task automatic enable_toggles();
    load_case("restart");
    traffic_defaults();
    partial_blocks = 1;
    lane_enable = 1;
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0)
        rewind_case();
      toggle_mix = pass == 2;
      run_case();
      final_status(0);
    end
  endtask

  // CTRL writes without lane 0 in mid-traffic: a lost ENABLE or a restart
  // shows in the decisions, PAR_INJECT in their parity_err bits
  task automatic enable_upper_set();
    int target;
    rewind_case();
    load_case("sustained");
    traffic_defaults();
    full_rate = 0;
    check_steady_case();
    restart_frame(0);
    pixel_stop = 16 * block_count;
    for (int k = 0; k < 12; k++) begin
      target = pixel_next + 16 * (2 + draw(12)) + draw(16);
      if (target > 16 * (block_count - 4))
        break;
      while (pixel_next < target)
        agent_tick();
      queue_ctrl_upper();
      xfer_go("CTRL writes without lane 0, ENABLE set");
    end
    wait_drained();
    final_status(0);
  endtask

  // the same writes with ENABLE clear, while the first pixel is offered
  task automatic enable_upper_clear();
    rewind_case();
    lane_enable = 1;
    queue_enable(0);
    xfer_go("ENABLE cleared");
    cfg_wait_idle();
    no_accept = 1;
    pixel_stop = 16 * block_count;
    for (int k = 0; k < 4; k++) begin
      queue_ctrl_upper();
      xfer_go("CTRL writes without lane 0, ENABLE clear");
      cfg_wait_idle();
    end
    repeat (100) @(posedge clk_core);
    if (pixel_next != 0)
      fail($sformatf("%0d pixels taken after CTRL writes without lane 0, ENABLE clear", pixel_next));
    no_accept = 0;
    restart_frame(0);
    wait_drained();
    final_status(0);
  endtask

  task automatic run_enable_lanes();
    enable_toggles();
    enable_upper_set();
    enable_upper_clear();
  endtask

  // Every register at every legal size and lane: CFG_BUSY reads 1 in the
  // next transfer, also where the write changes no value. Every other write
  // drives the register's own value on the lanes it writes.
  task automatic cfg_busy_sizes();
    logic [3:0] masks [0:6];
    logic [11:0] addr;
    logic [31:0] current;
    logic [31:0] lanes;
    logic [31:0] data;
    masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b1111};
    for (int r = 0; r < 7; r++) begin
      addr = r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3));
      for (int p = 0; p < 7; p++) begin
        cfg_wait_idle();
        current = shadow_value(addr);
        lanes = lane_word(masks[p]);
        random_main = xorshift(random_main);
        if ((r + p) % 2 == 0 || addr == ADDR_CTRL)
          data = ((current | (random_main & ~reg_bits(addr))) & lanes) | (~current & ~lanes);
        else
          data = (random_main & lanes) | (~current & ~lanes);
        xfer_add(1, NONSEQ, addr + 12'(piece_offset(masks[p])), 1, piece_size(masks[p]), data);
        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
        xfer_expect_last(32'd1, 32'hFFFF_FFF1);
        xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
        xfer_go($sformatf("CFG_BUSY after a write of size %0d to lanes %b of %h", piece_size(masks[p]),
                          masks[p], addr));
      end
    end
  endtask

  // Refused transfers leave CFG_BUSY low. A byte write taken in the second
  // cycle of an ERROR response counts as any other write.
  task automatic cfg_busy_refused();
    logic [11:0] addr;
    logic [31:0] current;
    logic [31:0] lanes;
    logic [31:0] data;
    int offset;
    for (int k = 0; k < 12; k++) begin
      cfg_wait_idle();
      queue_error();
      xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
      xfer_expect_last(32'd0, 32'hFFFF_FFF1);
      xfer_go("CFG_BUSY after a refused transfer");
    end
    for (int k = 0; k < 12; k++) begin
      addr = k % 7 < 3 ? 12'(4 * (k % 7)) : ADDR_LAMBDA0 + 12'(4 * (k % 7 - 3));
      offset = draw(4);
      cfg_wait_idle();
      current = shadow_value(addr);
      lanes = 32'h0000_00FF << (8 * offset);
      random_main = xorshift(random_main);
      data = (random_main & lanes) | (~current & ~lanes);

      // ENABLE and PAR_INJECT stay clear
      if (addr == ADDR_CTRL && offset == 0)
        data[1:0] = 2'b00;
      queue_error();
      xfer_add(1, NONSEQ, addr + 12'(offset), 1, BYTE, data);
      xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
      xfer_expect_last(32'd1, 32'hFFFF_FFF1);
      xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
      xfer_go("byte write in the second ERROR cycle");
    end
    cfg_wait_idle();
  endtask

  // Register checks with the core idle, then cases configured in byte and
  // halfword pieces. FRAME starts with every listed bit set, so each byte of
  // LINE_BLOCKS changes on the way to the first frame of frame_change, and
  // that case's frames show the width the core runs. In the slow pass of
  // qp_change the pieces land while a transfer is under way, and a block
  // searched after CFG_BUSY has fallen must use the newest image.
  task automatic run_cfg_lanes();
    load_case("frame_change");
    traffic_defaults();
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();
    cfg_busy_sizes();
    cfg_busy_refused();
    reg_write(ADDR_FRAME, 32'h07FF_01FF);
    cfg_wait_idle();

    lane_config = 1;
    writeback_lag = 60;
    run_case();
    check_latency("frame_change written in pieces");
    final_status(parity_seen);

    rewind_case();
    load_case("qp_change");
    traffic_defaults();
    lane_config = 1;
    run_case();
    final_status(parity_seen);

    rewind_case();
    set_core_period(SLOW_CORE_NS);
    $display("clk_core period %.1f ns, with a decoy QP written before every QP", SLOW_CORE_NS);
    safe_config = 1;
    decoy_writes = 1;
    run_case();
    final_status(parity_seen);
    set_core_period(nominal_period_ns);
  endtask

  // ------------------------------------------------------------------
  // reset runs

  // cases for the reset runs keep one configuration throughout
  task automatic check_steady_case();
    for (int f = 1; f < frame_count; f++)
      if (frame_restart[f] || frame_geometry[f] != frame_geometry[0] || frame_lambda[f][0] != frame_lambda[0][0]
          || frame_lambda[f][1] != frame_lambda[0][1] || frame_lambda[f][2] != frame_lambda[0][2]
          || frame_lambda[f][3] != frame_lambda[0][3])
        fatal($sformatf("bench: case %s changes its configuration, unfit for a reset run", case_name));
    for (int b = 0; b < block_count; b++)
      if (qp_mem[b] != qp_mem[0] || par_mem[b] !== 1'b0)
        fatal($sformatf("bench: case %s changes QP or parity, unfit for a reset run", case_name));
  endtask

  // a LAMBDA register that holds no entry the case uses
  function automatic logic [11:0] spare_lambda();
    for (int r = 0; r < 4; r++)
      if (qp_mem[0] / 4 != 4'(r))
        return ADDR_LAMBDA0 + 12'(4 * r);
    return ADDR_LAMBDA0;
  endfunction

  // core cycles from a configuration write to CFG_BUSY read low
  task automatic measure_transfer(output int core_cycles, output int fabric_cycles);
    int start;
    int hclk_start;
    random_main = xorshift(random_main);
    reg_write(spare_lambda(), random_main);
    start = cycle;
    hclk_start = hclk_cycle;
    cfg_wait_idle();
    core_cycles = cycle - start;
    fabric_cycles = hclk_cycle - hclk_start;
    $display("a configuration transfer took %0d core cycles (%0d fabric cycles) to read as done", core_cycles,
             fabric_cycles);
  endtask

  task automatic start_steady();
    traffic_defaults();
    full_rate = 0;
    check_steady_case();
    pixel_stop = 16 * block_count;
    restart_frame(0);
  endtask

  // a random point in the traffic of the frame being sent
  task automatic wait_traffic(input int min_blocks, input int spread);
    int block;
    int target;
    block = pixel_next / 16;
    if (block >= block_count)
      block = block_count - 1;
    target = 16 * (frame_first[block_frame[block]] + min_blocks + draw(spread)) + draw(16);
    if (target >= 16 * block_count)
      target = 16 * block_count - 1;
    while (pixel_next < target)
      agent_tick();
  endtask

  task automatic run_reset_core();
    int transfer;
    int hcycles;
    int startup;
    int rounds;
    load_case("short");
    start_steady();
    measure_transfer(transfer, hcycles);
    // a STATUS poll takes about ten core cycles, hence the margin
    rounds = transfer + 12;
    if (rounds > 64)
      rounds = 64;
    watchdog_cycles = cycle + 40000 + 400 * rounds;

    // in each cycle of a configuration write's transfer, in mid-traffic
    startup = 0;
    for (int k = 0; k < rounds; k++) begin
      wait_traffic(2, 10);
      if (first_accept_cycle - release_cycle > startup)
        startup = first_accept_cycle - release_cycle;
      random_main = xorshift(random_main);
      reg_write(spare_lambda(), random_main);
      repeat (k) @(posedge clk_core);
      core_reset_pulse(1, 1, 1);
    end
    $display("after a core reset the first pixel was taken at most %0d core cycles after the release", startup);

    // in each cycle of the transfer that follows a core reset
    for (int k = 0; k < startup + 4 && k < 128; k++) begin
      while (cycle < release_cycle + k)
        @(posedge clk_core);
      core_reset_pulse(1, 0, k % 4 == 0);
    end

    // a longer reset, read throughout, while BLOCKS must hold its count
    wait_traffic(6, 4);
    core_reset_pulse(1, 1, 1, 80);

    wait_traffic(3, 4);
    core_reset_pulse(1, 1, 1);
    wait_drained();
    final_status(0);
  endtask

  task automatic restore_registers();
    int stop;
    stop = pixel_next / 16 + 2;
    if (stop < block_count && stop == frame_first[block_frame[stop]])
      stop++;
    if (stop >= block_count)
      fatal("bench: no block left to restore the registers at");
    pixel_stop = 16 * stop;
    wait_pixels(16 * stop);
    wait_beats(2 * stop - 1);
    xfer_add(1, NONSEQ, ADDR_CTRL, 1, WORD, 32'd1);
    write_changed(block_frame[stop], stop, 1);
    cfg_wait_idle();
    pixel_stop = 16 * block_count;
  endtask

  // In the second half of the run the pixels stop at a block boundary, and
  // the first transfer after the reset clears ENABLE. A transfer lost in
  // the crossing then shows as a frame that goes on.
  task automatic run_reset_fabric();
    int transfer;
    int hcycles;
    int stop;
    load_case("sustained");
    start_steady();
    measure_transfer(transfer, hcycles);
    watchdog_cycles = cycle + 60000 + 1200 * hcycles;
    for (int round = 0; round < 2 * (hcycles + 4); round++) begin
      if (pixel_next > 16 * (block_count - 24)) begin
        wait_drained();
        rewind_case();
        restart_frame(0);
        pixel_stop = 16 * block_count;
      end
      wait_traffic(2, 4);
      if (round >= hcycles + 4) begin
        stop = pixel_next / 16 + 1;
        pixel_stop = 16 * stop;
        wait_pixels(16 * stop);
        ready_rule = 0;
        ready_rearm = 0;
      end
      random_main = xorshift(random_main);
      reg_write(spare_lambda(), random_main);
      repeat (round % (hcycles + 4)) @(posedge hclk);
      fabric_reset_pulse(round >= hcycles + 4);
      wait_status(1, 1, "CORE_READY after hresetn");
      check_blocks_near("BLOCKS after hresetn");
      if (round < hcycles + 4) begin
        restore_registers();
      end else begin
        cfg_wait_idle();
        wait_beats(2 * stop);
        wait_writeback(stop);
        rewind_case();
        restart_frame(0);
        pixel_stop = 16 * block_count;
      end
    end
    wait_drained();
    final_status(0);
  endtask

  // both resets, asserted delta_ns apart (positive: core first)
  task automatic both_reset(input real delta_ns, input int fabric_edges);
    logic [31:0] value;
    @(posedge clk_core);
    #(core_period_ns * (0.1 + 0.08 * draw(10)));
    if (delta_ns >= 0.0) begin
      assert_core_reset(CORE_RESET_EDGES);
      no_accept = 1;
      #(delta_ns);
      assert_fabric_reset(fabric_edges, 1);
    end else begin
      assert_fabric_reset(fabric_edges, 1);
      #(-delta_ns);
      assert_core_reset(CORE_RESET_EDGES);
      no_accept = 1;
    end

    // BLOCKS reads its reset value or, while the core is still in reset,
    // the count held from before
    wait (!fabric_hold_active);
    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
    xfer_go("first transfer after both resets", 0);
    value = xfer_rdata[0];
    if (value != 32'd0 && (int'(value) > held_blocks || int'(value) < held_blocks - 3))
      fail($sformatf("BLOCKS reads %0d just after both resets, expected 0 or about %0d", value, held_blocks));

    // the core may take no pixel until ENABLE is written again
    wait (!core_hold_active);
    restart_frame(0);
  endtask

  task automatic run_reset_both();
    real deltas [0:4];
    int lengths [0:4];
    deltas = '{0.0, 2.2, -1.0, 6.0, -1.5};
    lengths = '{2, 2, 3, 6, 12};
    load_case("short");
    start_steady();
    watchdog_cycles = cycle + 30000;
    for (int v = 0; v < 10; v++) begin
      wait_traffic(2, 10);
      if (v >= 5) begin
        random_main = xorshift(random_main);
        reg_write(spare_lambda(), random_main);
        repeat (draw(24)) @(posedge clk_core);
      end
      both_reset(deltas[v % 5], lengths[v % 5]);
    end
    wait_drained();
    final_status(0);
  endtask

  // ------------------------------------------------------------------
  // ID register and ERROR response runs

  // read-write registers in address order
  function automatic logic [11:0] rw_address(input int r);
    return r < 3 ? 12'(4 * r) : ADDR_LAMBDA0 + 12'(4 * (r - 3));
  endfunction

  // the seven legal pieces of a word: bytes 0 to 3, halfwords 0 and 2, the word
  function automatic logic [1:0] legal_offset(input int n);
    case (n)
      1: return 2'd1;
      2, 5: return 2'd2;
      3: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] legal_size(input int n);
    if (n < 4)
      return BYTE;
    return n < 6 ? HALFWORD : WORD;
  endfunction

  function automatic bit legal_piece(input logic [1:0] offset, input logic [2:0] size);
    return size == BYTE || (size == HALFWORD && !offset[0]) || (size == WORD && offset == 2'd0);
  endfunction

  // every register read as a word, ID included
  task automatic queue_all_reads();
    queue_register_reads();
    xfer_add(1, NONSEQ, ADDR_ID, 0, WORD, 32'd0);
    xfer_expect_last(ID_VALUE, 32'hFFFF_FFFF);
  endtask

  task automatic queue_id_read(input int n);
    xfer_add(1, draw(2) == 0 ? NONSEQ : SEQ, ADDR_ID + 12'(legal_offset(n)), 0, legal_size(n), 32'd0);
    xfer_expect_last(ID_VALUE, 32'hFFFF_FFFF);
  endtask

  // a write to ID of any size at any offset
  task automatic queue_id_write();
    random_main = xorshift(random_main);
    xfer_add(1, draw(2) == 0 ? NONSEQ : SEQ, ADDR_ID + 12'(draw(4)), 1, 3'(draw(8)),
             random_main[0] ? ~ID_VALUE : random_main);
  endtask

  // transfers that end with ERROR
  localparam int REFUSED_KINDS = 10;

  task automatic queue_refused(input int kind);
    int offset;
    offset = draw(4);
    random_main = xorshift(random_main);
    case (kind)
      0: queue_id_write();
      1: xfer_add(1, NONSEQ, 12'h02C + 12'(offset), 0, BYTE, 32'd0);
      2: xfer_add(1, NONSEQ, 12'h02C, 1, WORD, random_main);
      3: xfer_add(1, NONSEQ, ADDR_ID + 12'(1 + 2 * draw(2)), 0, HALFWORD, 32'd0);
      4: xfer_add(1, NONSEQ, ADDR_ID + 12'(1 + draw(3)), 0, WORD, 32'd0);
      5: xfer_add(1, NONSEQ, ADDR_ID, 0, 3'(3 + draw(5)), 32'd0);
      6: xfer_add(1, NONSEQ, ADDR_STATUS + 12'(offset), 1, BYTE, random_main);
      7: xfer_add(1, NONSEQ, ADDR_BLOCKS, 1, HALFWORD, random_main);
      8: xfer_add(1, NONSEQ, 12'h428 + 12'(offset), 0, BYTE, 32'd0);
      default: xfer_add(1, NONSEQ, ADDR_QP + 12'd2, 1, WORD, random_main);
    endcase
  endtask

  // A transfer offered in the first cycle of an ERROR response and withdrawn
  // in the second. Each would change a register if the slave took it.
  localparam int WITHDRAWN_KINDS = 5;

  task automatic queue_withdrawn(input int kind);
    int table_word;
    table_word = draw(4);
    random_main = xorshift(random_main);
    case (kind)
      0: xfer_add(1, NONSEQ, ADDR_QP, 1, WORD, ~shadow_qp);
      1: xfer_add(1, NONSEQ, ADDR_CTRL, 1, BYTE, {random_main[31:2], ~shadow_ctrl[1], 1'b1});
      2: xfer_add(1, SEQ, ADDR_LAMBDA0 + 12'(4 * table_word) + 12'd2, 1, HALFWORD, ~shadow_lambda[table_word]);
      3: xfer_add(1, NONSEQ, ADDR_FRAME, 1, WORD, ~shadow_frame);
      default: xfer_add(1, NONSEQ, ADDR_ID, 0, WORD, 32'd0);
    endcase
    xfer_cancel_last();
  endtask

  // The transfer whose address phase is in the second ERROR cycle, and the
  // reads that check its own outcome. CFG_BUSY must be low before it.
  localparam int FOLLOWER_KINDS = 7;

  task automatic queue_follower(input int kind);
    logic [11:0] addr;
    logic [31:0] data;
    int n;
    n = draw(7);
    addr = rw_address(draw(7));
    random_main = xorshift(random_main);
    data = random_main;
    case (kind)
      0: queue_id_read(n);
      1: begin
        // ENABLE stays clear
        if (addr == ADDR_CTRL)
          data[0] = 1'b0;
        xfer_add(1, NONSEQ, addr + 12'(legal_offset(n)), 1, legal_size(n), data);
        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
        xfer_expect_last(32'd1, 32'hFFFF_FFF1);
        xfer_add(1, NONSEQ, addr, 0, WORD, 32'd0);
      end
      2: xfer_add(1, SEQ, addr + 12'(legal_offset(n)), 0, legal_size(n), 32'd0);
      3: begin
        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
        xfer_expect_last(32'd0, 32'hFFFF_FFF1);
      end
      4: begin
        queue_refused(draw(REFUSED_KINDS));
        queue_id_read(n);
      end
      5: begin
        xfer_add(1, IDLE, addr, 1, WORD, data);
        queue_id_read(n);
      end
      default: begin
        xfer_add(0, NONSEQ, ADDR_QP, 1, WORD, ~shadow_qp);
        xfer_add(1, NONSEQ, ADDR_QP, 0, WORD, 32'd0);
      end
    endcase
  endtask

  // ID at every legal size and lane, alone, after writes whose data phase
  // it overlaps, and back to back: the whole word on all four lanes
  task automatic id_reads();
    for (int n = 0; n < 7; n++) begin
      queue_id_read(n);
      xfer_go($sformatf("ID read of size %0d at offset %0d", legal_size(n), legal_offset(n)));
    end
    for (int n = 0; n < 7; n++) begin
      random_main = xorshift(random_main);
      xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'(4 * (n % 4)), 1, WORD, random_main);
      queue_id_read(n);
    end
    for (int n = 6; n >= 0; n--)
      queue_id_read(n);
    xfer_go("ID reads after writes and back to back");
    cfg_wait_idle();
  endtask

  // Writes to ID of every size at every offset, each followed at once by a
  // STATUS read in whose transfer CFG_BUSY must still read 0. The registers
  // hold random values first, so that a write taken by any of them shows.
  task automatic id_writes();
    for (int r = 0; r < 7; r++) begin
      random_main = xorshift(random_main);
      xfer_add(1, NONSEQ, rw_address(r), 1, WORD, r == 0 ? {random_main[31:1], 1'b0} : random_main);
    end
    xfer_go("registers set to random values");
    cfg_wait_idle();
    for (int s = 0; s < 8; s++) begin
      for (int a = 0; a < 4; a++) begin
        random_main = xorshift(random_main);
        xfer_add(1, draw(2) == 0 ? NONSEQ : SEQ, ADDR_ID + 12'(a), 1, 3'(s), a % 2 ? ~ID_VALUE : random_main);
        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
        xfer_expect_last(32'd0, 32'hFFFF_FFF1);
      end
      queue_all_reads();
      xfer_go($sformatf("writes of size %0d to ID", s));
    end
  endtask

  // Misaligned and oversized reads of ID, then unmapped words next to it and
  // aliases of it, read and written with every legal piece
  task automatic id_neighbours();
    logic [11:0] words [0:13];
    words = '{12'h00C, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h068, 12'h0A8, 12'h128, 12'h228, 12'h428,
              12'h828, 12'hFE8, 12'hFFC};
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 4; a++)
        if (!legal_piece(2'(a), 3'(s)))
          xfer_add(1, NONSEQ, ADDR_ID + 12'(a), 0, 3'(s), 32'd0);
    queue_id_read(6);
    xfer_go("misaligned and oversized reads of ID");

    for (int w = 0; w < 14; w++) begin
      for (int n = 0; n < 7; n++) begin
        random_main = xorshift(random_main);
        xfer_add(1, NONSEQ, words[w] + 12'(legal_offset(n)), 1, legal_size(n),
                 random_main[0] ? ~ID_VALUE : random_main);
        xfer_add(1, SEQ, words[w] + 12'(legal_offset(n)), 0, legal_size(n), 32'd0);
      end
      queue_all_reads();
      xfer_go($sformatf("unmapped word %h", words[w]));
    end
    cfg_wait_idle();
  endtask

  // The transfer after a write to ID: on the bus through both ERROR cycles,
  // then put there in the second cycle in place of a withdrawn one
  task automatic id_second_cycle();
    for (int k = 0; k < 2 * FOLLOWER_KINDS; k++) begin
      cfg_wait_idle();
      queue_id_write();
      if (k >= FOLLOWER_KINDS)
        queue_withdrawn(draw(WITHDRAWN_KINDS));
      queue_follower(k % FOLLOWER_KINDS);
      queue_all_reads();
      xfer_go($sformatf("transfer of kind %0d in the second cycle of an ID write's ERROR%s", k % FOLLOWER_KINDS,
                        k >= FOLLOWER_KINDS ? ", address changed" : ""));
    end
    cfg_wait_idle();
  endtask

  // hclk cycle at which the STATUS reads among a batch's transfers first
  // show CFG_BUSY low, or -1; a read of 1 after a read of 0 is an error
  task automatic busy_fall(input int count, input string what, inout int fall, inout bit seen_high);
    for (int i = 0; i < count; i++) begin
      if (xfer_addr[i] != ADDR_STATUS || xfer_write[i])
        continue;
      if (xfer_rdata[i][0] === 1'b1) begin
        if (fall >= 0)
          fail($sformatf("%s: CFG_BUSY read 1 again, %0d cycles after it had fallen", what, xfer_end[i] - fall));
        seen_high = 1;
      end else if (fall < 0) begin
        fall = xfer_end[i];
      end
    end
  endtask

  // With clk_core slower than hclk a configuration transfer stays under way
  // for many hclk cycles. Writes to ID while it is must neither clear
  // CFG_BUSY nor hold it up, and once it has fallen must not raise it.
  task automatic id_busy();
    int start;
    int fall;
    int base_cycles;
    int busy_cycles;
    int pairs;
    int count;
    bit seen_high;
    set_core_period(SLOW_CORE_NS);
    repeat (4) @(posedge clk_core);
    cfg_wait_idle();

    // a LAMBDA3 write, then STATUS reads back to back
    random_main = xorshift(random_main);
    xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'hC, 1, WORD, random_main);
    for (int i = 1; i < MAX_XFERS; i++)
      xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_go("STATUS reads after a LAMBDA3 write");
    start = xfer_end[0];
    fall = -1;
    seen_high = 0;
    busy_fall(MAX_XFERS, "LAMBDA3 write alone", fall, seen_high);
    if (fall < 0)
      fatal($sformatf("bench: CFG_BUSY still high %0d hclk cycles after a write", MAX_XFERS));
    base_cycles = fall - start;

    // the same write, then writes to ID each followed by a STATUS read
    cfg_wait_idle();
    random_main = xorshift(random_main);
    xfer_add(1, NONSEQ, ADDR_LAMBDA0 + 12'hC, 1, WORD, random_main);
    fall = -1;
    seen_high = 0;
    pairs = 0;
    while (pairs < 64 || fall < 0) begin
      for (int i = 0; i < 20; i++) begin
        random_main = xorshift(random_main);
        xfer_add(1, NONSEQ, ADDR_ID + 12'(pairs % 4), 1, 3'(pairs / 4 % 8), random_main);
        xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
        pairs++;
      end
      count = xfer_count;
      xfer_go("writes to ID while a configuration transfer is under way");
      if (pairs == 20)
        start = xfer_end[0];
      busy_fall(count, "writes to ID", fall, seen_high);
      if (fall < 0 && pairs >= 200) begin
        fail($sformatf("CFG_BUSY stays high through %0d writes to ID after a LAMBDA3 write", pairs));
        break;
      end
    end
    busy_cycles = fall - start;
    $display("CFG_BUSY fell %0d hclk cycles after a LAMBDA3 write alone, %0d with writes to ID in between",
             base_cycles, busy_cycles);
    if (!seen_high)
      fail("bench: CFG_BUSY never read 1 between the writes to ID, so the check at 1 did not run");
    // three cycles a pair, and up to two core cycles of synchronizer phase each way
    if (busy_cycles > base_cycles + 12)
      fail($sformatf("CFG_BUSY fell %0d hclk cycles after the write with writes to ID in between, %0d without",
                     busy_cycles, base_cycles));
    queue_all_reads();
    xfer_go("registers after the writes to ID");
    set_core_period(nominal_period_ns);
    repeat (4) @(posedge clk_core);
    cfg_wait_idle();
  endtask

  // ID holds its value through a core reset and right after a fabric reset
  task automatic id_resets();
    assert_core_reset(3 * CORE_RESET_EDGES);
    for (int n = 0; n < 7; n++)
      queue_id_read(n);
    xfer_go("ID during a core reset");
    wait (!core_hold_active);
    queue_id_read(6);
    xfer_go("ID at the first edge after a core reset", 0);
    wait_status(1, 1, "CORE_READY after the core reset");
    cfg_wait_idle();

    @(posedge hclk);
    #(2.0 * HCLK_HALF_NS * (0.1 + 0.08 * draw(10)));
    assert_fabric_reset(FABRIC_RESET_EDGES, 1);
    wait (!fabric_hold_active);
    for (int n = 6; n >= 0; n--)
      queue_id_read(n);
    xfer_go("ID at the first edge after a fabric reset", 0);
    wait_status(1, 1, "CORE_READY after the fabric reset");
    cfg_wait_idle();
  endtask

  task automatic run_id_regs();
    load_case("short");
    traffic_defaults();
    answer_checks = 1;
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();
    id_reads();
    id_writes();
    id_neighbours();
    id_second_cycle();
    id_busy();
    id_resets();

    // the block still decides as the model does
    reg_write(ADDR_CTRL, 32'd0);
    cfg_wait_idle();
    run_case();
    final_status(0);
  endtask

  // Every kind of refused transfer, followed by every kind of transfer put
  // on the bus in its second ERROR cycle in place of a withdrawn one, then a
  // chain of refused transfers each replaced that way
  task automatic run_error_change();
    load_case("short");
    traffic_defaults();
    answer_checks = 1;
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();
    for (int e = 0; e < REFUSED_KINDS; e++) begin
      for (int f = 0; f < FOLLOWER_KINDS; f++) begin
        cfg_wait_idle();
        queue_refused(e);
        queue_withdrawn(draw(WITHDRAWN_KINDS));
        queue_follower(f);
        queue_all_reads();
        xfer_go($sformatf("refused transfer of kind %0d, then one of kind %0d in its second cycle", e, f));
      end
    end
    cfg_wait_idle();
    for (int k = 0; k < 8; k++) begin
      queue_refused(draw(REFUSED_KINDS));
      queue_withdrawn(draw(WITHDRAWN_KINDS));
    end
    queue_id_read(draw(7));
    queue_all_reads();
    xfer_go("refused transfers in a chain, each address changed in the second cycle");

    reg_write(ADDR_CTRL, 32'd0);
    cfg_wait_idle();
    run_case();
    final_status(0);
  endtask

  // one byte lane of FRAME, random data on the other lanes, then FRAME read back
  task automatic frame_lane_write(input int lane, input logic [31:0] value, input string what);
    logic [31:0] lanes;
    lanes = lane_word(4'b0001 << lane);
    random_main = xorshift(random_main);
    xfer_add(1, NONSEQ, ADDR_FRAME + 12'(lane), 1, BYTE, (value & lanes) | (random_main & ~lanes));
    xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
    xfer_go(what);
    cfg_wait_idle();
  endtask

  // lambda table and QP of frame f, with FRAME left as it is
  task automatic write_lambda_qp(input int f);
    for (int i = 0; i < 4; i++)
      queue_register(ADDR_LAMBDA0 + 12'(4 * i), frame_lambda[f][i]);
    queue_register(ADDR_QP, 32'(qp_mem[frame_first[f]]));
    xfer_go("lambda table and QP");
    cfg_wait_idle();
  endtask

  // ENABLE cleared and the short case from its start
  task automatic short_again();
    ready_rule = 0;
    ready_rearm = 0;
    queue_enable(0);
    xfer_go("ENABLE cleared");
    cfg_wait_idle();
    rewind_case();
    load_case("short");
  endtask

  // LINE_BLOCKS goes from 256 to its new value in two byte writes around a
  // frame start. Before the search start: lane 0 (272, runs as 256), ENABLE
  // seen, then lane 1 (16) with none and then 15 of the first block's pixels
  // accepted, and the short case must run 16 blocks wide. After the search
  // start: lane 1 (0, runs as 16), ENABLE, then lane 0 (200) once the first
  // decision has left. The short case must still run 16 wide, and the frame
  // after it, frame 0 of frame_change, 200 wide.
  task automatic half_line_enable();
    logic [31:0] start_value;
    logic [31:0] short_geometry;
    logic [31:0] next_geometry;
    logic [8:0] early_half;
    logic [8:0] late_half;
    int next_blocks;
    bit single_qp;

    // the frame that follows the short case
    load_case("frame_change");
    next_geometry = frame_geometry[0];
    next_blocks = frame_blocks[0];
    single_qp = 1;
    for (int b = 1; b < next_blocks; b++)
      single_qp &= qp_mem[b] == qp_mem[0];

    load_case("short");
    traffic_defaults();
    short_geometry = frame_geometry[0];
    start_value = {short_geometry[31:16], 16'h0100};
    early_half = {start_value[8], short_geometry[7:0]};
    late_half = {next_geometry[8], start_value[7:0]};
    for (int b = 1; b < block_count; b++)
      single_qp &= qp_mem[b] == qp_mem[0];
    if (frame_count != 1 || !single_qp || next_geometry[31:16] != short_geometry[31:16]
        || line_limit(early_half) == frame_line_blocks[0] || line_limit(late_half) != frame_line_blocks[0]
        || late_half == start_value[8:0] || line_limit(next_geometry[8:0]) == frame_line_blocks[0])
      fatal("bench: the short case and frame 0 of frame_change do not fit the half-written LINE_BLOCKS run");
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();
    write_lambda_qp(0);

    // lane 1 in after ENABLE, before the search start
    for (int held = 0; held < 16; held += 15) begin
      $display("LINE_BLOCKS %0d, then %0d (runs as %0d) before ENABLE, then %0d with %0d pixels accepted",
               start_value[8:0], early_half, line_limit(early_half), short_geometry[8:0], held);
      if (shadow_ctrl[0])
        short_again();
      reg_write(ADDR_FRAME, start_value);
      cfg_wait_idle();
      frame_lane_write(0, short_geometry, "lane 0 of LINE_BLOCKS before ENABLE");
      block_fill = 0;
      queue_enable(1);
      xfer_go("ENABLE set with LINE_BLOCKS half-written");
      cfg_wait_idle();
      ready_rearm = 1;
      pixel_stop = held;
      wait_pixels(held);
      frame_lane_write(1, short_geometry, "lane 1 of LINE_BLOCKS after ENABLE was seen");
      pixel_stop = 16 * block_count;
      wait_drained();
      check_latency("LINE_BLOCKS completed before the first search start");
      final_status(0);
    end

    // lane 0 in after the first search start
    $display("LINE_BLOCKS %0d, then %0d (runs as %0d) before ENABLE, then %0d after the first decision",
             start_value[8:0], late_half, line_limit(late_half), next_geometry[8:0]);
    short_again();
    reg_write(ADDR_FRAME, start_value);
    cfg_wait_idle();
    frame_lane_write(1, next_geometry, "lane 1 of LINE_BLOCKS before ENABLE");
    block_fill = 0;
    queue_enable(1);
    xfer_go("ENABLE set with LINE_BLOCKS half-written");
    cfg_wait_idle();
    ready_rearm = 1;

    // The rest of the frame waits for lane 0, so that a core taking the new
    // width mid-frame is seen in every later block.
    pixel_stop = 16;
    wait_beats(2);
    frame_lane_write(0, next_geometry, "lane 0 of LINE_BLOCKS after the first decision");
    pixel_stop = 16 * block_count;
    wait_drained();
    check_latency("frame started with LINE_BLOCKS half-written");

    // next frame without a restart, so its frame_odd is 1
    rewind_case();
    load_case("frame_change");
    block_count = next_blocks;
    frame_odd_flip[0] = 1;
    write_lambda_qp(0);
    pixel_stop = 16 * block_count;
    wait_drained();
    check_latency("frame after the one started half-written");
    final_status(0);
  endtask

  // In the mixed case the frame of 256 blocks a row follows one of 19 at
  // full rate. Its geometry goes in without lane 0 (LINE_BLOCKS 0x113, which
  // runs as 256), and lane 0 follows once the frame has started.
  task automatic half_line_frames();
    load_case("mixed");
    traffic_defaults();
    for (int g = 1; g < frame_count && half_frame < 0; g++)
      if (!frame_restart[g] && frame_geometry[g][15:8] != frame_geometry[g-1][15:8]
          && frame_geometry[g][7:0] != frame_geometry[g-1][7:0]
          && line_limit({frame_geometry[g][8], frame_geometry[g-1][7:0]}) == frame_line_blocks[g]
          && frame_line_blocks[g] != frame_line_blocks[g-1])
        half_frame = g;
    if (half_frame < 0)
      fatal("bench: no frame of the mixed case can start with LINE_BLOCKS half-written");
    run_case();
    if (half_pending)
      fail("bench: lane 0 of LINE_BLOCKS was never written");
    final_status(parity_seen);
    half_frame = -1;
  endtask

  // Frames of the tall case's rows, 16 blocks wide and back to back, with a
  // restart before the first only. Row 0 of a frame decides as case row 0
  // and every later row as case row 1, with the row field, frame_end and
  // frame_odd of its own frame. A frame cut short after the given number of
  // blocks is one that the run abandons.
  localparam int TALL_FRAMES = 5;

  task automatic load_tall_frames(input int count, input int rows [0:TALL_FRAMES-1],
                                  input int sent [0:TALL_FRAMES-1]);
    logic [32:0] source_pix [0:511];
    logic [32:0] source_rec [0:511];
    logic [63:0] source_dec [0:63];
    logic [3:0] source_qp [0:31];
    logic source_par [0:31];
    logic [31:0] lambda [0:3];
    logic [63:0] beat;
    int block;
    int row;
    int from;
    load_case("tall");
    if (frame_count != 1 || frames_mem[1] != 32'd16 || frames_mem[2] != 32'd3)
      fatal("bench: the tall case must be one frame of 16 x 3 blocks");

    // case rows 0 and 1, before they are overwritten
    for (int b = 0; b < 32; b++) begin
      source_qp[b] = qp_mem[b];
      source_par[b] = par_mem[b];
      for (int i = 0; i < 16; i++) begin
        source_pix[16 * b + i] = pix_mem[16 * b + i];
        source_rec[16 * b + i] = rec_mem[16 * b + i];
      end
      for (int k = 0; k < 2; k++)
        source_dec[2 * b + k] = dec_mem[2 * b + k];
    end
    for (int i = 0; i < 4; i++)
      lambda[i] = frames_mem[3 + i];

    block = 0;
    for (int f = 0; f < count; f++) begin
      if (rows[f] < 1 || rows[f] > 2047 || sent[f] < 1 || sent[f] > 16 * rows[f] || block + sent[f] > MAX_BLOCKS)
        fatal($sformatf("bench: tall frame %0d of %0d rows cannot send %0d blocks", f, rows[f], sent[f]));
      frames_mem[8 * f + 1] = 32'd16;
      frames_mem[8 * f + 2] = 32'(rows[f]);
      for (int i = 0; i < 4; i++)
        frames_mem[8 * f + 3 + i] = lambda[i];
      frames_mem[8 * f + 7] = 32'(sent[f]);
      frames_mem[8 * f + 8] = 32'(f == 0);
      for (int b = 0; b < sent[f]; b++) begin
        row = b / 16;
        from = (row == 0 ? 0 : 16) + b % 16;
        qp_mem[block] = source_qp[from];
        par_mem[block] = source_par[from];
        for (int i = 0; i < 16; i++) begin
          pix_mem[16 * block + i] = source_pix[16 * from + i];
          rec_mem[16 * block + i] = source_rec[16 * from + i];
        end
        for (int k = 0; k < 2; k++) begin
          beat = source_dec[2 * from + k];
          beat[60:50] = 11'(row);
          beat[61] = f % 2 == 1;
          beat[63] = row == rows[f] - 1 && b % 16 == 15;
          dec_mem[2 * block + k] = beat;
        end
        block++;
      end
    end

    frames_mem[0] = 32'(count);
    counts_mem[0] = 32'(block);
    counts_mem[1] = 32'(16 * block);
    counts_mem[2] = 32'(2 * block);
    case_name = "tall frames";
    index_frames();
  endtask

  // one piece of FRAME with random data on the other lanes, then FRAME read back
  task automatic frame_piece_write(input logic [1:0] offset, input logic [2:0] size, input logic [31:0] value,
                                   input string what);
    logic [31:0] lanes;
    lanes = lane_bits(offset, size);
    random_main = xorshift(random_main);
    xfer_add(1, NONSEQ, ADDR_FRAME + 12'(offset), 1, size, (value & lanes) | (random_main & ~lanes));
    xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
    xfer_go(what);
    cfg_wait_idle();
  endtask

  // FRAME_ROWS goes through two byte writes around the starts of frames 1
  // and 3, in frames built from the tall case. Frame 0 runs 3 rows. Then
  // FRAME_ROWS is 0x102, lane 3 makes it 0x002 before frame 1 starts, and
  // lane 2 makes it 0x003 after, so frame 1 runs 2 rows and frame 2 runs 3.
  // Lane 2 makes it 0x001 before frame 3 starts and lane 3 0x401 after, so
  // frame 3 runs 1 row and frame 4 1,025 rows, of which 2 are sent before
  // ENABLE is cleared. Each write before a start lands during the frame
  // ahead of it, with that frame's last block held back until it has
  // reached the core, and each write after a start waits for the frame's
  // first decision beat.
  task automatic half_rows_frames();
    int rows [0:TALL_FRAMES-1];
    int sent [0:TALL_FRAMES-1];
    logic [31:0] value;
    rows = '{3, 2, 3, 1, 1025};
    sent = '{48, 32, 48, 16, 32};
    load_tall_frames(TALL_FRAMES, rows, sent);
    traffic_defaults();
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();
    pixel_stop = 16 * (frame_first[1] - 1);
    restart_frame(0);

    // lane 3, then frame 1, then lane 2
    wait_beats(1);
    value = {5'd0, 11'h102, shadow_frame[15:0]};
    frame_piece_write(2'd2, HALFWORD, value, "FRAME_ROWS 0x102");
    value[26:24] = 3'(rows[1] >> 8);
    frame_piece_write(2'd3, BYTE, value, "lane 3 of FRAME_ROWS before frame 1");
    if (value[26:16] != 11'(rows[1]))
      fatal("bench: lane 3 does not give frame 1's rows");
    $display("frame 1 starts with FRAME_ROWS %0d (from 258), lane 2 brings it to %0d", value[26:16], rows[2]);
    pixel_stop = 16 * (frame_first[2] - 1);
    wait_beats(2 * frame_first[1] + 1);
    value[23:16] = 8'(rows[2]);
    frame_piece_write(2'd2, BYTE, value, "lane 2 of FRAME_ROWS after frame 1 started");
    if (value[26:16] != 11'(rows[2]))
      fatal("bench: lane 2 does not give frame 2's rows");

    // lane 2, then frame 3, then lane 3
    pixel_stop = 16 * (frame_first[3] - 1);
    wait_beats(2 * frame_first[2] + 1);
    value[23:16] = 8'(rows[3]);
    frame_piece_write(2'd2, BYTE, value, "lane 2 of FRAME_ROWS before frame 3");
    if (value[26:16] != 11'(rows[3]))
      fatal("bench: lane 2 does not give frame 3's rows");
    $display("frame 3 starts with FRAME_ROWS %0d (from %0d), lane 3 brings it to %0d", rows[3], rows[2], rows[4]);
    pixel_stop = 16 * (frame_first[4] - 1);
    wait_beats(2 * frame_first[3] + 1);
    value[26:24] = 3'(rows[4] >> 8);
    frame_piece_write(2'd3, BYTE, value, "lane 3 of FRAME_ROWS after frame 3 started");
    if (value[26:16] != 11'(rows[4]))
      fatal("bench: lane 3 does not give frame 4's rows");

    // frame 4 abandoned after its blocks
    pixel_stop = 16 * block_count;
    wait_pixels(16 * block_count);
    ready_rule = 0;
    ready_rearm = 0;
    queue_enable(0);
    xfer_go("ENABLE cleared in frame 4");
    cfg_wait_idle();
    wait_drained();
    check_latency("frames started with FRAME_ROWS half-written");
    final_status(0);
  endtask

  // ------------------------------------------------------------------
  // LINE_BLOCKS at the exact frame start

  // The crossing's latency in core cycles depends on where the hclk edges
  // after a write fall between clk_core edges. The write is placed so that
  // its data phase ends in one fixed window of phases after a clk_core edge,
  // in which none of the PHASE_EDGES hclk edges that follow comes within
  // PHASE_MARGIN_PS of a clk_core edge. The window is the widest gap between
  // the phases at which one of them would meet one.
  localparam int PHASE_EDGES = 10;
  localparam longint PHASE_MARGIN_PS = 20;

  longint phase_low;
  longint phase_high;
  longint hclk_period_ps;

  task automatic find_phase_window();
    longint meets [0:PHASE_EDGES];
    longint swap;
    longint gap;
    longint widest;
    hclk_period_ps = longint'(2.0 * HCLK_HALF_NS * 1000.0);
    for (int k = 0; k <= PHASE_EDGES; k++)
      meets[k] = ((-k * hclk_period_ps) % core_period_ps + core_period_ps) % core_period_ps;
    for (int i = 1; i <= PHASE_EDGES; i++)
      for (int j = i; j > 0 && meets[j] < meets[j-1]; j--) begin
        swap = meets[j];
        meets[j] = meets[j-1];
        meets[j-1] = swap;
      end
    widest = -1;
    for (int k = 0; k <= PHASE_EDGES; k++) begin
      gap = (k < PHASE_EDGES ? meets[k+1] : meets[0] + core_period_ps) - meets[k];
      if (gap > widest) begin
        widest = gap;
        phase_low = meets[k] + PHASE_MARGIN_PS;
        phase_high = meets[k] + gap - PHASE_MARGIN_PS;
      end
    end
    if (phase_high < phase_low)
      fatal($sformatf("bench: no phase window at clk_core %0d ps and hclk %0d ps", core_period_ps, hclk_period_ps));
    $display("bus writes end %0d to %0d ps after a clk_core edge (period %0d ps)", phase_low, phase_high,
             core_period_ps);
  endtask

  // Waits for an hclk edge from which a write, started at once, ends in the
  // phase window three edges later. Returns the planned end time in ps.
  task automatic wait_write_phase(output longint end_ps);
    longint edge_ps;
    longint phase;
    for (int tries = 0; tries < 4000; tries++) begin
      @(posedge hclk);
      edge_ps = time_ps();
      #(HOLD_NS);
      end_ps = edge_ps + 3 * hclk_period_ps;
      phase = (end_ps - core_edge_ps) % core_period_ps;
      if ((phase >= phase_low && phase <= phase_high)
          || (phase + core_period_ps >= phase_low && phase + core_period_ps <= phase_high))
        return;
    end
    fatal("bench: no hclk edge in the phase window");
  endtask

  // The case from its start with ENABLE clear, LINE_BLOCKS at 0x1C8 (runs as
  // 256), then lane 1 (0x0C8, 200) before ENABLE. The first block stops at
  // its last pixel while lane 0 (0x010, 16) is written, and that pixel is
  // accepted delay core cycles after the first clk_core edge that follows
  // the write's data phase. The blocks up to stop_block follow at once.
  localparam logic [8:0] EXACT_START = 9'h1C8;
  localparam logic [8:0] EXACT_HALF = 9'h0C8;
  localparam logic [8:0] EXACT_FINAL = 9'h010;

  task automatic exact_frame_start(input int delay, input int stop_block);
    longint end_ps;
    int write_cycle;
    logic [31:0] start_value;
    if (frame_geometry[0][8:0] != EXACT_FINAL && frame_geometry[0][8:0] != EXACT_HALF)
      fatal($sformatf("bench: case %s is neither %0d nor %0d blocks wide", case_name, EXACT_FINAL, EXACT_HALF));
    ready_rule = 0;
    ready_rearm = 0;
    if (shadow_ctrl[0]) begin
      queue_enable(0);
      xfer_go("ENABLE cleared");
      cfg_wait_idle();
    end
    write_lambda_qp(0);
    start_value = {frame_geometry[0][31:16], 7'd0, EXACT_START};
    reg_write(ADDR_FRAME, start_value);
    cfg_wait_idle();
    frame_lane_write(1, {23'd0, EXACT_HALF}, "lane 1 of LINE_BLOCKS before ENABLE");
    block_fill = 0;
    queue_enable(1);
    xfer_go("ENABLE set with LINE_BLOCKS half-written");
    cfg_wait_idle();
    ready_rearm = 1;
    pixel_stop = 15;
    wait_pixels(15);

    // lane 0 at the planned phase, then the last pixel delay cycles later
    wait_write_phase(end_ps);
    random_main = xorshift(random_main);
    xfer_add(1, NONSEQ, ADDR_FRAME, 1, BYTE, {random_main[31:8], EXACT_FINAL[7:0]});
    xfer_go("lane 0 of LINE_BLOCKS at the first search start");
    write_cycle = cycle;
    if (time_ps() != end_ps)
      fatal($sformatf("bench: the write of lane 0 ended at %.3f ns, planned at %0d ps", $realtime, end_ps));
    if (delay > 1) begin
      repeat (delay - 1) @(posedge clk_core);
      #(HOLD_NS);
    end
    pixel_stop = 16 * stop_block;
    wait_pixels(16);
    if (last_pixel_cycle[0] - write_cycle != delay)
      fatal($sformatf("bench: the last pixel was accepted %0d cycles after the write, planned %0d",
                      last_pixel_cycle[0] - write_cycle, delay));
    xfer_add(1, NONSEQ, ADDR_FRAME, 0, WORD, 32'd0);
    xfer_go("FRAME after lane 0");
    cfg_wait_idle();
  endtask

  // The core takes LINE_BLOCKS at the search start of the frame's first
  // block, a fixed number of cycles after its last pixel. The crossing's
  // latency in core cycles is not specified, so the delay at which lane 0
  // starts to be taken is found by trying every delay from 1 to
  // EXACT_DELAYS, and the switch must happen at exactly one delay. Each try
  // sends the short case's first row and reads row_end of its block 15, set
  // in a 16-wide frame and clear in a 200-wide one. The rest of the row
  // decides alike at both widths. Then the whole short case runs with lane
  // 0 at the smallest delay that is taken, and frame_change (frame 0 200
  // blocks wide, frame 1 16) at the delay below it.
  localparam int EXACT_DELAYS = 24;

  task automatic exact_line_blocks();
    bit taken [1:EXACT_DELAYS];
    string outcomes;
    int first_taken;
    int switches;
    load_case("short");
    traffic_defaults();
    if (frame_geometry[0][8:0] != EXACT_FINAL || EXACT_START[8] == EXACT_HALF[8] || EXACT_HALF[8] != EXACT_FINAL[8]
        || EXACT_START[7:0] != EXACT_HALF[7:0] || EXACT_HALF[7:0] == EXACT_FINAL[7:0])
      fatal("bench: the short case does not fit the exact LINE_BLOCKS run");
    wait_status(1, 1, "CORE_READY after reset");
    cfg_wait_idle();
    find_phase_window();

    // the sweep
    for (int delay = 1; delay <= EXACT_DELAYS; delay++) begin
      rewind_case();
      load_case("short");
      free_row_end_block = 15;
      exact_frame_start(delay, 16);
      wait_beats(32);
      wait_writeback(16);
      taken[delay] = free_row_end;
      free_row_end_block = -1;
      $display("last pixel %0d cycles after lane 0 of LINE_BLOCKS: the frame runs %0d blocks wide", delay,
               free_row_end ? 16 : 200);
    end
    first_taken = 0;
    switches = 0;
    outcomes = "";
    for (int delay = 1; delay <= EXACT_DELAYS; delay++) begin
      outcomes = {outcomes, taken[delay] ? "1" : "0"};
      if (taken[delay] && first_taken == 0)
        first_taken = delay;
      if (delay > 1 && taken[delay] != taken[delay-1])
        switches++;
    end
    if (taken[1] || !taken[EXACT_DELAYS] || switches != 1) begin
      fail($sformatf("LINE_BLOCKS is taken from lane 0 at delays %s (1 to %0d), not from one delay on",
                     outcomes, EXACT_DELAYS));
      return;
    end
    $display("lane 0 of LINE_BLOCKS is taken with the last pixel %0d or more cycles after it, not at %0d",
             first_taken, first_taken - 1);

    // the last cycle still taken: the short case, 16 wide
    ready_rule = 0;
    ready_rearm = 0;
    rewind_case();
    load_case("short");
    exact_frame_start(first_taken, block_count);
    wait_drained();
    check_latency("lane 0 of LINE_BLOCKS at the last cycle still taken");

    // the first cycle not taken: frame_change, frame 0 200 wide and frame 1
    // 16 wide, whose FRAME_ROWS goes in during frame 0
    rewind_case();
    load_case("frame_change");
    if (frame_count != 2 || frame_restart[1] || frame_geometry[0][8:0] != EXACT_HALF
        || line_limit(frame_geometry[1][8:0]) != line_limit(EXACT_FINAL)
        || frame_geometry[1][26:24] != frame_geometry[0][26:24] || frame_lambda[1] != frame_lambda[0]
        || qp_mem[frame_first[1]] != qp_mem[0])
      fatal("bench: frame_change does not fit the exact LINE_BLOCKS run");
    exact_frame_start(first_taken - 1, frame_first[1] - 1);
    wait_beats(1);
    frame_lane_write(2, frame_geometry[1], "lane 2 of FRAME_ROWS for frame 1");
    pixel_stop = 16 * block_count;
    wait_drained();
    check_latency("lane 0 of LINE_BLOCKS at the first cycle not taken");
    final_status(0);
  endtask

  // outputs known once their reset has ended, in the power-up runs
  bit judge_known;

  always @(posedge clk_core) begin
    if (judge_known && rst_core_n === 1'b1 && $isunknown({pix_ready, dec_valid}))
      fail($sformatf("pix_ready %b, dec_valid %b unknown after power-up", pix_ready, dec_valid));
  end

  always @(posedge hclk) begin
    if (judge_known && hresetn === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
      fail($sformatf("hreadyout %b, hresp %b, hrdata %h unknown after power-up", ahb_hreadyout, ahb_hresp,
                     ahb_hrdata));
  end

  // hresetn at the start of a run, both resets low from time zero: 4 hclk
  // edges, and until 4 hclk edges after the core reset has acted, 3 clk_core
  // edges after it fell
  task automatic start_fabric_reset(output int edges, output int after_acted);
    edges = 0;
    after_acted = 0;
    do begin
      @(posedge hclk);
      edges++;
      if (cycle >= 3) begin
        after_acted++;
        judge_core = 1;
      end
      if (hclk_cycle >= 2)
        judge_fabric = 1;
    end while (edges < FABRIC_RESET_EDGES || after_acted < FABRIC_RESET_EDGES);
    #(HOLD_NS);
    hresetn = 1'b1;
  endtask

  // Power-up with both resets at their minimum lengths: rst_core_n for 16
  // clk_core and 4 hclk cycles, hresetn as above.
  task automatic powerup_reset();
    int edges;
    int after_acted;
    core_assert_time = $realtime;
    core_hold_edges = CORE_RESET_EDGES;
    core_hold_active = 1;
    start_fabric_reset(edges, after_acted);
    judge_known = 1;
    $display("power-up: hresetn low for %0d hclk edges, %0d of them after the core reset acted", edges,
             after_acted);
  endtask

  // The first transfers at the first edge after hresetn rises, then the
  // short case
  task automatic run_powerup();
    answer_checks = 1;
    queue_id_read(6);
    for (int r = 0; r < 7; r++)
      xfer_add(1, NONSEQ, rw_address(r), 0, WORD, 32'd0);
    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_expect_last(32'd0, 32'hFFFF_FFFC);
    xfer_add(1, NONSEQ, ADDR_BLOCKS, 0, WORD, 32'd0);
    xfer_expect_last(32'd0, 32'hFFFF_FFFF);
    for (int n = 0; n < 6; n++)
      queue_id_read(n);
    xfer_go("first transfers after power-up", 0);
    wait (!core_hold_active);
    wait_status(1, 1, "CORE_READY after power-up");
    cfg_wait_idle();
    xfer_add(1, NONSEQ, ADDR_STATUS, 0, WORD, 32'd0);
    xfer_expect_last(32'h0000_0002, 32'hFFFF_FFFF);
    xfer_go("STATUS after power-up");

    load_case("short");
    traffic_defaults();
    run_case();
    check_latency("short case after power-up");
    final_status(0);
  endtask

  // ------------------------------------------------------------------
  // main

  task automatic initial_reset();
    int edges;
    int after_acted;
    core_assert_time = $realtime;
    core_hold_edges = 20;
    core_hold_active = 1;
    start_fabric_reset(edges, after_acted);
    wait (!core_hold_active);
    repeat (2) @(posedge hclk);
  endtask

  // clk_core from +period_ns, hclk at 2.5 ns with its own phase. Both stop
  // low at the end of a cycle when clocks_on falls, and start again with
  // the phases of time zero.
  bit clocks_on = 0;

  initial begin : core_clock
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        #(core_low_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
    end
  end

  initial begin : fabric_clock
    forever begin
      wait (clocks_on);
      #(HCLK_PHASE_NS);
      while (clocks_on) begin
        hclk = 1'b1;
        #(HCLK_HALF_NS) hclk = 1'b0;
        #(HCLK_HALF_NS);
      end
    end
  end

  // runs of a +test list, such as +test=regs,lanes
  task automatic read_run_names(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        run_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // Both resets for their minimum lengths, the fabric reset also for 4 hclk
  // cycles after the core reset has acted. They stay low while the clocks
  // stop, so that the next run meets the clock phases of a run of its own,
  // and that run's initial reset releases them.
  task automatic reset_between_runs();
    wait (!core_hold_active && !fabric_hold_active);
    @(posedge clk_core);
    #(HOLD_NS);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    source_hold = 1;
    writeback_hold = 1;
    pix_valid = 1'b0;
    rec_valid = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    repeat (FABRIC_RESET_EDGES) @(posedge hclk);

    // each clock ends its cycle within this time
    clocks_on = 0;
    #(core_low_ns + core_high_ns + 2.0 * HCLK_HALF_NS + HOLD_NS);
  endtask

  // the end of a run that another run follows
  task automatic close_run();
    $display("%0d decision beats checked", beats_checked);
    if (errors != 0) begin
      $display("%0d errors in run %s", errors, test_name);
      failed_runs = {failed_runs, " ", test_name};
    end
  endtask

  // The start of every run: ports, bench state and random streams as at
  // time zero. Case tables and queued transfers are not cleared, since a
  // run fills them before it reads them; only the pixel data held while
  // pix_valid is low may come from the run before.
  task automatic start_state();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    clk_core = 1'b0;
    hclk = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    rec_valid = 1'b0;
    rec_data = '0;
    dec_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_data_phase = 1'b0;
    ahb_data_idle = 1'b0;
    ahb_data_write = 1'b0;
    ahb_error_first = 1'b0;
    other_ready = 1'b1;
    errors = 0;
    finished = 0;
    cycle = 0;
    hclk_cycle = 0;
    last_progress = 0;
    watchdog_cycles = 400000;
    judge_core = 0;
    judge_fabric = 0;
    pixel_next = 0;
    pixel_stop = 0;
    junk_left = 0;
    source_hold = 1;
    pixel_is_junk = 0;
    pixel_gap_left = 0;
    block_fill = 0;
    ready_prev = 0;
    ready_rule = 0;
    ready_rearm = 0;
    no_accept = 0;
    first_accept_cycle = -1;
    beat_next = 0;
    ready_stall_left = 0;
    beat_pending = 0;
    beat_prev = '0;
    worst_latency = 0;
    blocks_decided = 0;
    beats_checked = 0;
    parity_seen = 0;
    writeback_block = 0;
    writeback_beat = 0;
    writeback_hold = 1;
    writeback_start = -1;
    writeback_gap_left = 0;
    writeback_misses = 0;
    parity_request = 0;
    parity_wanted = 0;
    parity_core = 0;
    parity_checked = 0;
    half_frame = -1;
    half_pending = 0;
    free_row_end_block = -1;
    free_row_end = 0;
    answer_checks = 0;
    judge_known = 0;
    core_reset_hclk_edges = 0;
    fabric_reset_edges = 0;
    xfer_count = 0;
    master_state = MASTER_IDLE;
    master_issued = 0;
    master_done = 0;
    master_current = 0;
    master_waits = 0;
    master_busy = 0;
    master_start_time = 0;
    restarts_done = 0;
    enable_pattern = 0;
    write_all = 1;
    held_blocks = 0;
    release_cycle = 0;
    case_name = "";
    frame_count = 0;
    block_count = 0;
    shadow_reset();
    traffic_defaults();
    set_core_period(nominal_period_ns);
    random_main = 32'h9E37_79B9 ^ 32'(seed);
    random_pixel = 32'h85EB_CA6B ^ (32'(seed) << 8);
    random_decision = 32'hC2B2_AE35 ^ (32'(seed) << 16);
    random_writeback = 32'h27D4_EB2F ^ (32'(seed) << 4);
    for (int i = 0; i < 4; i++) begin
      random_main = xorshift(random_main);
      random_pixel = xorshift(random_pixel);
      random_decision = xorshift(random_decision);
      random_writeback = xorshift(random_writeback);
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", nominal_period_ns))
      nominal_period_ns = 0.7407;
    read_run_names(test_list);
    failed_runs = "";

    for (int r = 0; r < run_names.size(); r++) begin
      test_name = run_names[r];
      start_state();
      if (test_name == "powerup_slow")
        set_core_period(SLOW_CORE_NS);
      $display("run %s, seed %0d, clk_core period %.4f ns", test_name, seed, core_period_ns);
      clocks_on = 1;

      // every flip-flop starts unknown only in the first run
      if (test_name == "powerup" || test_name == "powerup_slow") begin
        if (r > 0)
          fatal($sformatf("bench: %s must be the first run of its list", test_name));
        powerup_reset();
      end else begin
        initial_reset();
      end

      case (test_name)
        "workload": run_workload();
        "long_line": run_long_line();
        "frame_change": run_plain("frame_change", 60);
        "stalls": run_stalls();
        "qp_change": run_qp_change();
        "parity": run_parity();
        "restart": run_restart();
        "regs": run_regs();
        "reset_core": run_reset_core();
        "reset_fabric": run_reset_fabric();
        "reset_both": run_reset_both();
        "deadline": run_deadline();
        "lanes": run_lanes();
        "enable_lanes": run_enable_lanes();
        "cfg_lanes": run_cfg_lanes();
        "id_regs": run_id_regs();
        "error_change": run_error_change();
        "line_half": half_line_frames();
        "line_half_enable": half_line_enable();
        "rows_half": half_rows_frames();
        "line_exact": exact_line_blocks();
        "powerup", "powerup_slow": run_powerup();
        default: fatal($sformatf("unknown test %s", test_name));
      endcase

      repeat (20) @(posedge clk_core);
      if (r < run_names.size() - 1) begin
        reset_between_runs();
        close_run();
      end
    end
    finish_run();
  end

endmodule
