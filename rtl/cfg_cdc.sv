// Configuration crossing from hclk to clk_core by a four-phase req/ack
// handshake that carries the whole image. The fabric side loads its image
// register one cycle before req rises and holds it until ack has been seen low
// again. The core side takes the image whenever it sees req high with its own
// ack low, and reports through CORE_READY whether it holds a configuration.
module cfg_cdc
  import bp_search_pkg::*;
(
  // fabric side
  input  logic hclk,
  input  logic hresetn,
  input  cfg_t fabric_cfg,
  input  logic fabric_send,
  output logic fabric_load,
  output logic fabric_done,
  output logic fabric_core_ready,

  // core side
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,
  output cfg_t core_cfg,
  output logic core_cfg_valid
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    REQUEST
  } state_t;

  state_t state;
  logic request;
  cfg_t image;
  logic ack;
  logic ack_seen;
  logic request_seen;
  cfg_t core_image;
  logic capture;
  logic image_clk;

  // status from the core
  // The acknowledge and the ready flag cross with the same number of stages,
  // so a completed transfer is never seen together with 'not ready' from
  // before it, and no image is sent twice. Neither synchronizer has a reset,
  // because after hresetn they must already show the core as it is, or the
  // fabric side would resend its reset values to a running core.
  sync_2ff ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_seen)
  );

  sync_2ff ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_cfg_valid),
    .q(fabric_core_ready)
  );

  // fabric handshake
  // IDLE also waits out the fall of ack. A transfer starts only with ack seen
  // low, so after hresetn a request that was abandoned in flight can no
  // longer meet a changing image. A core that is not ready gets the image
  // without any register write.
  assign fabric_load = hresetn && state == IDLE && !ack_seen && (fabric_send || !fabric_core_ready);
  assign fabric_done = state == REQUEST && ack_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fabric_load) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= REQUEST;
          request <= 1'b1;
        end
        default: begin
          if (ack_seen) begin
            state <= IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_load) begin
      image <= fabric_cfg;
    end
  end

  // core side
  sync_2ff request_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // A request that is already high when the core leaves reset is taken, so a
  // core reset during a transfer cannot hang the crossing.
  assign capture = core_rst_n && request_seen && !ack;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
      core_cfg_valid <= 1'b0;
    end else if (capture) begin
      ack <= 1'b1;
      core_cfg_valid <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // The image changes only with a transfer, so its 154 bits are clocked then.
  clk_gate image_gate (
    .clk        (clk_core),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (image_clk)
  );

  always_ff @(posedge image_clk) begin
    if (capture) begin
      core_image <= image;
    end
  end

  // enable and error injection read 0 until an image has arrived
  always_comb begin
    core_cfg = core_image;
    core_cfg.enable = core_image.enable & core_cfg_valid;
    core_cfg.par_inject = core_image.par_inject & core_cfg_valid;
  end

endmodule
