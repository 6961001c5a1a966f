// AHB-Lite register file on hclk. Mapped byte, halfword and word transfers
// aligned to their size end with OKAY and no wait state, and everything else
// gets the two-cycle ERROR response. A write completes into the register file
// at once, in the byte lanes that it writes, and cfg_cdc then carries the
// newest whole configuration to clk_core, while status comes back through
// synchronizers and the Gray-coded block count.
module ahb_regs
  import bp_search_pkg::*;
(
  // AHB-Lite port
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,
  output cfg_t core_cfg,
  output logic core_cfg_valid,
  input  logic core_wb_drop,
  input  logic core_parity_err,
  input  logic core_blk_done
);

  // word addresses
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] FRAME = 4'd1;
  localparam logic [3:0] QP = 4'd2;
  localparam logic [3:0] STATUS = 4'd8;
  localparam logic [3:0] BLOCKS = 4'd9;
  localparam logic [3:0] ID = 4'd10;

  // identification: block code, base layers' release, metal revision
  // A release that remakes every layer sets ID_RELEASE to its own number and
  // ID_METAL to 0x00. A layout of its own, such as the compact derivative,
  // gives its release number by the BP_SEARCH_RELEASE define of its design
  // file. Each bit of the metal revision comes from its own tie cell through
  // its own buffer (id_straps), so that a later metal revision changes it by
  // moving tie straps alone.
`ifndef BP_SEARCH_RELEASE
`define BP_SEARCH_RELEASE 8'h17
`endif
  localparam logic [15:0] ID_BLOCK = 16'h4250;
  localparam logic [7:0] ID_RELEASE = `BP_SEARCH_RELEASE;
  localparam logic [7:0] ID_METAL = 8'h00;

  logic [7:0] metal_revision;
  logic take;
  logic [3:0] address_index;
  logic mapped;
  logic writable;
  logic aligned;
  logic legal;
  logic [3:0] lanes;
  logic [3:0] phase_lanes;
  logic write_phase;
  logic read_phase;
  logic error_first;
  logic error_second;
  logic [3:0] phase_index;
  logic [31:0] read_word;

  logic enable;
  logic par_inject;
  logic [LINE_BLOCKS_W-1:0] line_blocks;
  logic [ROW_W-1:0] frame_rows;
  logic [QP_W-1:0] qp;
  logic [3:0][31:0] lambda;

  logic enable_clear;
  logic enable_hold;
  logic dirty;
  logic cfg_busy;
  cfg_t fabric_cfg;
  logic fabric_load;
  logic fabric_done;
  logic core_ready_seen;

  logic wb_drop_source;
  logic parity_err_source;
  logic wb_drop_seen;
  logic parity_err_seen;
  logic [15:0] block_count;

  // address phase
  // htrans[0] is not read, because IDLE and BUSY are treated alike, and so
  // are NONSEQ and SEQ.
  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_index = ahb_haddr[5:2];

  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    case (address_index)
      CTRL, FRAME, QP, 4'd4, 4'd5, 4'd6, 4'd7: begin
        mapped = 1'b1;
        writable = 1'b1;
      end
      STATUS, BLOCKS, ID: begin
        mapped = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // byte lanes, little-endian
  always_comb begin
    aligned = 1'b0;
    lanes = 4'b0000;
    case (ahb_hsize)
      3'b000: begin
        aligned = 1'b1;
        lanes = 4'b0001 << ahb_haddr[1:0];
      end
      3'b001: begin
        aligned = !ahb_haddr[0];
        lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      end
      3'b010: begin
        aligned = ahb_haddr[1:0] == 2'b00;
        lanes = 4'b1111;
      end
      default: begin
      end
    endcase
  end

  assign legal = aligned && ahb_haddr[11:6] == 6'd0 && mapped && (writable || !ahb_hwrite);

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_phase <= take && legal && ahb_hwrite;
      read_phase <= take && legal && !ahb_hwrite;
      error_first <= take && !legal;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      phase_index <= address_index;
      phase_lanes <= lanes;
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // configuration registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
      par_inject <= 1'b0;
      line_blocks <= LINE_BLOCKS_W'(16);
      frame_rows <= ROW_W'(1);
      qp <= '0;
      lambda <= '0;
    end else if (write_phase) begin
      case (phase_index)
        CTRL: begin
          if (phase_lanes[0]) begin
            enable <= ahb_hwdata[0];
            par_inject <= ahb_hwdata[1];
          end
        end
        FRAME: begin
          if (phase_lanes[0]) begin
            line_blocks[7:0] <= ahb_hwdata[7:0];
          end
          if (phase_lanes[1]) begin
            line_blocks[8] <= ahb_hwdata[8];
          end
          if (phase_lanes[2]) begin
            frame_rows[7:0] <= ahb_hwdata[23:16];
          end
          if (phase_lanes[3]) begin
            frame_rows[10:8] <= ahb_hwdata[26:24];
          end
        end
        QP: begin
          if (phase_lanes[0]) begin
            qp <= ahb_hwdata[3:0];
          end
        end
        default: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (phase_lanes[lane]) begin
              lambda[phase_index[1:0]][8*lane +: 8] <= ahb_hwdata[8*lane +: 8];
            end
          end
        end
      endcase
    end
  end

  // newest image
  // Once ENABLE has been written 0, the image keeps it at 0 until one load
  // has taken that 0, so a clear and a set that merge in the register file
  // still reach the core as two transfers and restart the frame.
  assign enable_clear = write_phase && phase_index == CTRL && phase_lanes[0] && !ahb_hwdata[0];

  always_comb begin
    fabric_cfg.enable = enable && !enable_hold;
    fabric_cfg.par_inject = par_inject;
    fabric_cfg.line_blocks = line_blocks;
    fabric_cfg.frame_rows = frame_rows;
    fabric_cfg.qp = qp;
    fabric_cfg.lambda = lambda;
  end

  // CFG_BUSY falls with the acknowledge of a transfer only if nothing was
  // written since its load and ENABLE was not held at 0 for it.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_hold <= 1'b0;
      dirty <= 1'b0;
      cfg_busy <= 1'b0;
    end else begin
      if (enable_clear) begin
        enable_hold <= 1'b1;
      end else if (fabric_load) begin
        enable_hold <= 1'b0;
      end

      if (write_phase) begin
        dirty <= 1'b1;
      end else if (fabric_load) begin
        dirty <= enable && enable_hold;
      end

      if (write_phase) begin
        cfg_busy <= 1'b1;
      end else if (fabric_done && !dirty) begin
        cfg_busy <= 1'b0;
      end
    end
  end

  cfg_cdc config_crossing (
    .hclk(hclk),
    .hresetn(hresetn),
    .fabric_cfg(fabric_cfg),
    .fabric_send(dirty),
    .fabric_load(fabric_load),
    .fabric_done(fabric_done),
    .fabric_core_ready(core_ready_seen),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_cfg(core_cfg),
    .core_cfg_valid(core_cfg_valid)
  );

  // status from the core
  // The sticky levels are registered in clk_core first, so that each
  // synchronizer samples a single flip-flop and never a glitch.
  always_ff @(posedge clk_core) begin
    wb_drop_source <= core_wb_drop;
    parity_err_source <= core_parity_err;
  end

  sync_2ff wb_drop_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(wb_drop_source),
    .q(wb_drop_seen)
  );

  sync_2ff parity_err_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(parity_err_source),
    .q(parity_err_seen)
  );

  block_count_cdc count_crossing (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_blk_done(core_blk_done),
    .hclk(hclk),
    .hresetn(hresetn),
    .fabric_core_ready(core_ready_seen),
    .fabric_count(block_count)
  );

  // metal revision straps
  id_straps #(.VALUE(ID_METAL)) id_straps (
    .revision(metal_revision)
  );

  // read data
  always_comb begin
    read_word = '0;
    if (read_phase) begin
      case (phase_index)
        CTRL: begin
          read_word[0] = enable;
          read_word[1] = par_inject;
        end
        FRAME: begin
          read_word[8:0] = line_blocks;
          read_word[26:16] = frame_rows;
        end
        QP: begin
          read_word[3:0] = qp;
        end
        STATUS: begin
          read_word[0] = cfg_busy;
          read_word[1] = core_ready_seen;
          read_word[2] = wb_drop_seen;
          read_word[3] = parity_err_seen;
        end
        BLOCKS: begin
          read_word[15:0] = block_count;
        end
        ID: begin
          read_word = {ID_BLOCK, ID_RELEASE, metal_revision};
        end
        default: begin
          read_word = lambda[phase_index[1:0]];
        end
      endcase
    end
  end

  assign ahb_hrdata = read_word;

endmodule
