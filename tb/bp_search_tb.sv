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
  localparam logic [31:0] FRAME_RESET = 32'h0001_0010;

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
      ADDR_STATUS, ADDR_BLOCKS: return !write;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return shadow_ctrl;
      ADDR_FRAME: return shadow_frame;
      ADDR_QP: return shadow_qp;
      12'h010, 12'h014, 12'h018, 12'h01C: return shadow_lambda[addr[3:2]];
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
    end
    xfer_count++;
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
      xfer_taken[i] = xfer_sel[i] && xfer_trans[i][1];
      xfer_ok[i] = reg_access_ok(xfer_addr[i], xfer_write[i], xfer_size[i]);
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
          master_done++;
          master_busy = 0;
          master_waits = 0;
          last_progress = cycle;
        end else if (++master_waits > 4) begin
          fatal($sformatf("bus transfer to %h never ends", xfer_addr[master_current]));
        end
      end
      if (ahb_hready === 1'b1 && master_issued < xfer_count) begin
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

  task automatic xfer_check(input string what);
    for (int i = 0; i < xfer_count; i++) begin
      if (!xfer_taken[i])
        continue;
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
            queue_register(ADDR_FRAME, frame_geometry[g]);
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
    logic [11:0] unmapped [0:8];
    logic [11:0] misaligned [0:6];
    logic [11:0] mapped [0:7];
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h013, 12'h022};
    mapped = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};

    // one at a time
    for (int i = 0; i < 9; i++) begin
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
  // main

  task automatic initial_reset();
    core_assert_time = $realtime;
    core_hold_edges = 20;
    core_hold_active = 1;
    fabric_hold_edges = 3;
    fabric_try_write = 0;
    fabric_hold_active = 1;
    repeat (3) @(posedge clk_core);
    judge_core = 1;
    wait (hclk_cycle >= 2);
    judge_fabric = 1;
    wait (!core_hold_active && !fabric_hold_active);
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
      $display("run %s, seed %0d, clk_core period %.4f ns", test_name, seed, core_period_ns);
      clocks_on = 1;

      initial_reset();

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
