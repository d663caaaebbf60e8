// Top level: NoC ports, distributor, eight channel partitions, register port and power sequencing

module ecc_merge
  import ecc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS_TOTAL-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS_TOTAL-1:0]  scan_out,

  input  logic                          noc0_valid,
  output logic                          noc0_ready,
  input  logic [33:5]                   noc0_addr,
  input  logic [255:0]                  noc0_data,
  input  logic [31:0]                   noc0_strb,
  input  logic [7:0]                    noc0_id,
  output logic                          noc0_rsp_valid,
  input  logic                          noc0_rsp_ready,
  output logic [7:0]                    noc0_rsp_id,
  output logic                          noc0_rsp_error,

  input  logic                          noc1_valid,
  output logic                          noc1_ready,
  input  logic [33:5]                   noc1_addr,
  input  logic [255:0]                  noc1_data,
  input  logic [31:0]                   noc1_strb,
  input  logic [7:0]                    noc1_id,
  output logic                          noc1_rsp_valid,
  input  logic                          noc1_rsp_ready,
  output logic [7:0]                    noc1_rsp_id,
  output logic                          noc1_rsp_error,

  output logic                          ch0_wr_valid,
  input  logic                          ch0_wr_ready,
  output logic [25:0]                   ch0_wr_addr,
  output logic [255:0]                  ch0_wr_data,
  output logic [31:0]                   ch0_wr_strb,
  output logic                          ch0_rd_valid,
  input  logic                          ch0_rd_ready,
  output logic [25:0]                   ch0_rd_addr,
  output logic [6:0]                    ch0_rd_tag,
  input  logic                          ch0_rsp_valid,
  output logic                          ch0_rsp_ready,
  input  logic [255:0]                  ch0_rsp_data,
  input  logic [6:0]                    ch0_rsp_tag,
  input  logic                          ch0_rd_idle,

  output logic                          ch1_wr_valid,
  input  logic                          ch1_wr_ready,
  output logic [25:0]                   ch1_wr_addr,
  output logic [255:0]                  ch1_wr_data,
  output logic [31:0]                   ch1_wr_strb,
  output logic                          ch1_rd_valid,
  input  logic                          ch1_rd_ready,
  output logic [25:0]                   ch1_rd_addr,
  output logic [6:0]                    ch1_rd_tag,
  input  logic                          ch1_rsp_valid,
  output logic                          ch1_rsp_ready,
  input  logic [255:0]                  ch1_rsp_data,
  input  logic [6:0]                    ch1_rsp_tag,
  input  logic                          ch1_rd_idle,

  output logic                          ch2_wr_valid,
  input  logic                          ch2_wr_ready,
  output logic [25:0]                   ch2_wr_addr,
  output logic [255:0]                  ch2_wr_data,
  output logic [31:0]                   ch2_wr_strb,
  output logic                          ch2_rd_valid,
  input  logic                          ch2_rd_ready,
  output logic [25:0]                   ch2_rd_addr,
  output logic [6:0]                    ch2_rd_tag,
  input  logic                          ch2_rsp_valid,
  output logic                          ch2_rsp_ready,
  input  logic [255:0]                  ch2_rsp_data,
  input  logic [6:0]                    ch2_rsp_tag,
  input  logic                          ch2_rd_idle,

  output logic                          ch3_wr_valid,
  input  logic                          ch3_wr_ready,
  output logic [25:0]                   ch3_wr_addr,
  output logic [255:0]                  ch3_wr_data,
  output logic [31:0]                   ch3_wr_strb,
  output logic                          ch3_rd_valid,
  input  logic                          ch3_rd_ready,
  output logic [25:0]                   ch3_rd_addr,
  output logic [6:0]                    ch3_rd_tag,
  input  logic                          ch3_rsp_valid,
  output logic                          ch3_rsp_ready,
  input  logic [255:0]                  ch3_rsp_data,
  input  logic [6:0]                    ch3_rsp_tag,
  input  logic                          ch3_rd_idle,

  output logic                          ch4_wr_valid,
  input  logic                          ch4_wr_ready,
  output logic [25:0]                   ch4_wr_addr,
  output logic [255:0]                  ch4_wr_data,
  output logic [31:0]                   ch4_wr_strb,
  output logic                          ch4_rd_valid,
  input  logic                          ch4_rd_ready,
  output logic [25:0]                   ch4_rd_addr,
  output logic [6:0]                    ch4_rd_tag,
  input  logic                          ch4_rsp_valid,
  output logic                          ch4_rsp_ready,
  input  logic [255:0]                  ch4_rsp_data,
  input  logic [6:0]                    ch4_rsp_tag,
  input  logic                          ch4_rd_idle,

  output logic                          ch5_wr_valid,
  input  logic                          ch5_wr_ready,
  output logic [25:0]                   ch5_wr_addr,
  output logic [255:0]                  ch5_wr_data,
  output logic [31:0]                   ch5_wr_strb,
  output logic                          ch5_rd_valid,
  input  logic                          ch5_rd_ready,
  output logic [25:0]                   ch5_rd_addr,
  output logic [6:0]                    ch5_rd_tag,
  input  logic                          ch5_rsp_valid,
  output logic                          ch5_rsp_ready,
  input  logic [255:0]                  ch5_rsp_data,
  input  logic [6:0]                    ch5_rsp_tag,
  input  logic                          ch5_rd_idle,

  output logic                          ch6_wr_valid,
  input  logic                          ch6_wr_ready,
  output logic [25:0]                   ch6_wr_addr,
  output logic [255:0]                  ch6_wr_data,
  output logic [31:0]                   ch6_wr_strb,
  output logic                          ch6_rd_valid,
  input  logic                          ch6_rd_ready,
  output logic [25:0]                   ch6_rd_addr,
  output logic [6:0]                    ch6_rd_tag,
  input  logic                          ch6_rsp_valid,
  output logic                          ch6_rsp_ready,
  input  logic [255:0]                  ch6_rsp_data,
  input  logic [6:0]                    ch6_rsp_tag,
  input  logic                          ch6_rd_idle,

  output logic                          ch7_wr_valid,
  input  logic                          ch7_wr_ready,
  output logic [25:0]                   ch7_wr_addr,
  output logic [255:0]                  ch7_wr_data,
  output logic [31:0]                   ch7_wr_strb,
  output logic                          ch7_rd_valid,
  input  logic                          ch7_rd_ready,
  output logic [25:0]                   ch7_rd_addr,
  output logic [6:0]                    ch7_rd_tag,
  input  logic                          ch7_rsp_valid,
  output logic                          ch7_rsp_ready,
  input  logic [255:0]                  ch7_rsp_data,
  input  logic [6:0]                    ch7_rsp_tag,
  input  logic                          ch7_rd_idle,

  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,

  input  logic                          pwr_sw_good,
  output logic                          pwr_sw_idle,
  output logic                          irq
);

  // Status, write, read, response and scan pins of one partition
  localparam int CLAMP_WIDTH = 5 + 1 + 26 + 256 + 32 + 1 + 26 + 7 + 1 + CHANNEL_SCAN_CHAINS;

  // Resets and power
  logic                                  core_rst_n;
  logic                                  reg_reset_n;
  logic                                  refuse_upper;
  logic                                  flush_upper;
  logic                                  hold_reset_upper;
  logic [7:4]                            iso_en;
  logic [7:4]                            parked;
  logic [7:0]                            channel_force;
  logic [7:0]                            channel_parked;
  logic [7:0]                            channel_hold_reset;
  logic [7:0]                            channel_flush_in;
  logic                                  pwr_good_sync;
  logic [2:0]                            power_status;
  logic                                  upper_busy;

  // NoC ports
  logic [1:0]                            noc_valid;
  logic [1:0]                            noc_ready;
  logic [1:0][33:5]                      noc_addr;
  logic [1:0][255:0]                     noc_data;
  logic [1:0][31:0]                      noc_strb;
  logic [1:0][7:0]                       noc_id;
  logic [1:0]                            noc_rsp_valid;
  logic [1:0]                            noc_rsp_ready;
  logic [1:0][7:0]                       noc_rsp_id;
  logic [1:0]                            noc_rsp_error;
  logic [1:0][3:0]                       free_slot;
  logic [1:0]                            slot_free_next;

  // Input registers to distributor
  logic [1:0]                            ingress_valid;
  logic [1:0]                            ingress_ready;
  logic [1:0][33:5]                      ingress_addr;
  logic [1:0][255:0]                     ingress_data;
  logic [1:0][31:0]                      ingress_strb;
  logic [1:0][3:0]                       ingress_slot;
  logic [1:0]                            ingress_holds_upper;

  // Distributor to transport registers
  logic [1:0]                            refused;
  logic [1:0][3:0]                       refused_slot;
  logic [7:0]                            transport_free;
  logic [7:0]                            load;
  logic [7:0]                            load_port;
  logic [1:0][25:0]                      distributor_granule;
  logic [1:0][255:0]                     distributor_data;
  logic [1:0][31:0]                      distributor_strb;
  logic [1:0][3:0]                       distributor_slot;
  logic [7:0]                            distributor_pending;
  logic                                  distributor_holds_upper;
  logic [7:0]                            accepted;
  logic [7:0]                            accepted_port;
  logic [7:0][3:0]                       accepted_slot;

  // Partition request and status pins
  logic [7:0]                            channel_clk;
  logic [7:0]                            channel_rst_n;
  logic [7:0]                            channel_req_valid;
  logic [7:0]                            channel_req_ready;
  logic [7:0][25:0]                      channel_req_addr;
  logic [7:0][255:0]                     channel_req_data;
  logic [7:0][31:0]                      channel_req_strb;
  logic [7:0]                            channel_flush;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]                            channel_flush_done;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]                            channel_idle;
  logic [7:0]                            channel_err_corrected;
  logic [7:0]                            channel_err_uncorrectable;
  logic [7:0][25:0]                      channel_cfg_code_base;
  logic [7:0][7:0]                       channel_cfg_fold_window;
  logic [7:0]                            channel_rd_idle;
  logic [7:0]                            channel_rd_idle_in;

  // Switched partitions' outputs ahead of the clamps
  logic [7:4]                            raw_req_ready;
  logic [7:4]                            raw_flush_done;
  logic [7:4]                            raw_idle;
  logic [7:4]                            raw_err_corrected;
  logic [7:4]                            raw_err_uncorrectable;
  logic [7:4]                            raw_wr_valid;
  logic [7:4][25:0]                      raw_wr_addr;
  logic [7:4][255:0]                     raw_wr_data;
  logic [7:4][31:0]                      raw_wr_strb;
  logic [7:4]                            raw_rd_valid;
  logic [7:4][25:0]                      raw_rd_addr;
  logic [7:4][6:0]                       raw_rd_tag;
  logic [7:4]                            raw_rsp_ready;
  logic [7:4][CHANNEL_SCAN_CHAINS-1:0]   raw_scan_out;

  // Partition scan outputs, clamped on channels 4 to 7, each on its own scan_out pin
  logic [7:0][CHANNEL_SCAN_CHAINS-1:0]   channel_scan_out;

  // Registers
  logic [25:0]                           cfg_code_base;
  logic [7:0]                            cfg_fold_window;
  logic                                  park_request;
  logic [1:0]                            irq_enable;
  logic [1:0]                            irq_status;
  logic [1:0]                            irq_clear;
  logic [7:0]                            corr_clear;
  logic [7:0]                            uncorr_clear;
  logic                                  parked_clear;
  logic [7:0][31:0]                      corr_count;
  logic [7:0][31:0]                      uncorr_count;
  logic [31:0]                           parked_errors;

  // The partition chains leave on the low scan_out pins, channel 0 first. The top's own chains, on the
  // high pins, are stitched by the layout flow after placement, so the RTL ties them low.
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, channel_scan_out};

  // Reset synchronizers
  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  sync_2ff u_reg_reset_sync (
    .clk      (reg_clk),
    .reset_n  (1'b1),
    .data_in  (reg_rst_n),
    .data_out (reg_reset_n)
  );

  // NoC ports as arrays
  assign noc_valid = {noc1_valid, noc0_valid};
  assign noc_addr = {noc1_addr, noc0_addr};
  assign noc_data = {noc1_data, noc0_data};
  assign noc_strb = {noc1_strb, noc0_strb};
  assign noc_id = {noc1_id, noc0_id};
  assign noc_rsp_ready = {noc1_rsp_ready, noc0_rsp_ready};
  assign noc0_ready = noc_ready[0];
  assign noc1_ready = noc_ready[1];
  assign noc0_rsp_valid = noc_rsp_valid[0];
  assign noc1_rsp_valid = noc_rsp_valid[1];
  assign noc0_rsp_id = noc_rsp_id[0];
  assign noc1_rsp_id = noc_rsp_id[1];
  assign noc0_rsp_error = noc_rsp_error[0];
  assign noc1_rsp_error = noc_rsp_error[1];

  // Input registers and response slots
  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic [8:0]      done_valid;
    logic [8:0][3:0] done_slot;
    logic [8:0]      done_error;

    noc_ingress u_ingress (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .in_valid       (noc_valid[port]),
      .in_ready       (noc_ready[port]),
      .in_addr        (noc_addr[port]),
      .in_data        (noc_data[port]),
      .in_strb        (noc_strb[port]),
      .in_slot        (free_slot[port]),
      .slot_free_next (slot_free_next[port]),
      .out_valid      (ingress_valid[port]),
      .out_ready      (ingress_ready[port]),
      .out_addr       (ingress_addr[port]),
      .out_data       (ingress_data[port]),
      .out_strb       (ingress_strb[port]),
      .out_slot       (ingress_slot[port]),
      .holds_upper    (ingress_holds_upper[port])
    );

    // Completions: one source per channel, and the distributor's refusals with an error
    always_comb begin
      for (int channel = 0; channel < 8; channel++) begin
        done_valid[channel] = accepted[channel] & (accepted_port[channel] == 1'(port));
        done_slot[channel] = accepted_slot[channel];
        done_error[channel] = 1'b0;
      end
      done_valid[8] = refused[port];
      done_slot[8] = refused_slot[port];
      done_error[8] = 1'b1;
    end

    response_path #(
      .SOURCES (9)
    ) u_response (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .accept         (noc_valid[port] & noc_ready[port]),
      .accept_id      (noc_id[port]),
      .free_slot      (free_slot[port]),
      .slot_free_next (slot_free_next[port]),
      .done_valid     (done_valid),
      .done_slot      (done_slot),
      .done_error     (done_error),
      .rsp_valid      (noc_rsp_valid[port]),
      .rsp_ready      (noc_rsp_ready[port]),
      .rsp_id         (noc_rsp_id[port]),
      .rsp_error      (noc_rsp_error[port])
    );
  end

  // Distributor
  distributor u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .refuse_upper   (refuse_upper),
    .in_valid       (ingress_valid),
    .in_ready       (ingress_ready),
    .in_addr        (ingress_addr),
    .in_data        (ingress_data),
    .in_strb        (ingress_strb),
    .in_slot        (ingress_slot),
    .refused        (refused),
    .refused_slot   (refused_slot),
    .transport_free (transport_free),
    .load           (load),
    .load_port      (load_port),
    .out_granule    (distributor_granule),
    .out_data       (distributor_data),
    .out_strb       (distributor_strb),
    .out_slot       (distributor_slot),
    .pending        (distributor_pending),
    .holds_upper    (distributor_holds_upper)
  );

  // Transport registers, branch clocks and partition resets
  assign channel_rd_idle_in = {ch7_rd_idle, ch6_rd_idle, ch5_rd_idle, ch4_rd_idle, ch3_rd_idle, ch2_rd_idle, ch1_rd_idle, ch0_rd_idle};
  assign channel_parked = {parked, 4'b0000};
  assign channel_force = {parked & {4{~test_mode}}, 4'b0000};
  assign channel_hold_reset = {{4{hold_reset_upper}}, 4'b0000};
  assign channel_flush_in = {{4{flush_upper}}, 4'b0000};

  for (genvar channel = 0; channel < 8; channel++) begin : gen_channel
    transport_register u_transport (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .force_low          (channel_force[channel]),
      .load               (load[channel]),
      .load_port          (load_port[channel]),
      .in_granule         (distributor_granule),
      .in_data            (distributor_data),
      .in_strb            (distributor_strb),
      .in_slot            (distributor_slot),
      .free               (transport_free[channel]),
      .accepted           (accepted[channel]),
      .accepted_port      (accepted_port[channel]),
      .accepted_slot      (accepted_slot[channel]),
      .flush_in           (channel_flush_in[channel]),
      .cfg_code_base_in   (cfg_code_base),
      .cfg_fold_window_in (cfg_fold_window),
      .rd_idle_in         (channel_rd_idle_in[channel]),
      .req_valid          (channel_req_valid[channel]),
      .req_ready          (channel_req_ready[channel]),
      .req_addr           (channel_req_addr[channel]),
      .req_data           (channel_req_data[channel]),
      .req_strb           (channel_req_strb[channel]),
      .flush              (channel_flush[channel]),
      .cfg_code_base      (channel_cfg_code_base[channel]),
      .cfg_fold_window    (channel_cfg_fold_window[channel]),
      .rd_idle            (channel_rd_idle[channel])
    );

    branch_control u_branch (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .hold_reset    (channel_hold_reset[channel]),
      .busy          (~channel_idle[channel]),
      .pending       (distributor_pending[channel] | channel_req_valid[channel]),
      .accepted      (accepted[channel]),
      .flush         (channel_flush[channel]),
      .parked        (channel_parked[channel]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .channel_rst_n (channel_rst_n[channel]),
      .channel_clk   (channel_clk[channel])
    );
  end

  // Partitions, with clamps on every output of channels 4 to 7
  ecc_channel u_channel_0 (
    .clk               (channel_clk[0]),
    .rst_n             (channel_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (channel_scan_out[0]),
    .req_valid         (channel_req_valid[0]),
    .req_ready         (channel_req_ready[0]),
    .req_addr          (channel_req_addr[0]),
    .req_data          (channel_req_data[0]),
    .req_strb          (channel_req_strb[0]),
    .flush             (channel_flush[0]),
    .flush_done        (channel_flush_done[0]),
    .idle              (channel_idle[0]),
    .err_corrected     (channel_err_corrected[0]),
    .err_uncorrectable (channel_err_uncorrectable[0]),
    .cfg_code_base     (channel_cfg_code_base[0]),
    .cfg_fold_window   (channel_cfg_fold_window[0]),
    .wr_valid          (ch0_wr_valid),
    .wr_ready          (ch0_wr_ready),
    .wr_addr           (ch0_wr_addr),
    .wr_data           (ch0_wr_data),
    .wr_strb           (ch0_wr_strb),
    .rd_valid          (ch0_rd_valid),
    .rd_ready          (ch0_rd_ready),
    .rd_addr           (ch0_rd_addr),
    .rd_tag            (ch0_rd_tag),
    .rsp_valid         (ch0_rsp_valid),
    .rsp_ready         (ch0_rsp_ready),
    .rsp_data          (ch0_rsp_data),
    .rsp_tag           (ch0_rsp_tag),
    .rd_idle           (channel_rd_idle[0])
  );

  ecc_channel u_channel_1 (
    .clk               (channel_clk[1]),
    .rst_n             (channel_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (channel_scan_out[1]),
    .req_valid         (channel_req_valid[1]),
    .req_ready         (channel_req_ready[1]),
    .req_addr          (channel_req_addr[1]),
    .req_data          (channel_req_data[1]),
    .req_strb          (channel_req_strb[1]),
    .flush             (channel_flush[1]),
    .flush_done        (channel_flush_done[1]),
    .idle              (channel_idle[1]),
    .err_corrected     (channel_err_corrected[1]),
    .err_uncorrectable (channel_err_uncorrectable[1]),
    .cfg_code_base     (channel_cfg_code_base[1]),
    .cfg_fold_window   (channel_cfg_fold_window[1]),
    .wr_valid          (ch1_wr_valid),
    .wr_ready          (ch1_wr_ready),
    .wr_addr           (ch1_wr_addr),
    .wr_data           (ch1_wr_data),
    .wr_strb           (ch1_wr_strb),
    .rd_valid          (ch1_rd_valid),
    .rd_ready          (ch1_rd_ready),
    .rd_addr           (ch1_rd_addr),
    .rd_tag            (ch1_rd_tag),
    .rsp_valid         (ch1_rsp_valid),
    .rsp_ready         (ch1_rsp_ready),
    .rsp_data          (ch1_rsp_data),
    .rsp_tag           (ch1_rsp_tag),
    .rd_idle           (channel_rd_idle[1])
  );

  ecc_channel u_channel_2 (
    .clk               (channel_clk[2]),
    .rst_n             (channel_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (channel_scan_out[2]),
    .req_valid         (channel_req_valid[2]),
    .req_ready         (channel_req_ready[2]),
    .req_addr          (channel_req_addr[2]),
    .req_data          (channel_req_data[2]),
    .req_strb          (channel_req_strb[2]),
    .flush             (channel_flush[2]),
    .flush_done        (channel_flush_done[2]),
    .idle              (channel_idle[2]),
    .err_corrected     (channel_err_corrected[2]),
    .err_uncorrectable (channel_err_uncorrectable[2]),
    .cfg_code_base     (channel_cfg_code_base[2]),
    .cfg_fold_window   (channel_cfg_fold_window[2]),
    .wr_valid          (ch2_wr_valid),
    .wr_ready          (ch2_wr_ready),
    .wr_addr           (ch2_wr_addr),
    .wr_data           (ch2_wr_data),
    .wr_strb           (ch2_wr_strb),
    .rd_valid          (ch2_rd_valid),
    .rd_ready          (ch2_rd_ready),
    .rd_addr           (ch2_rd_addr),
    .rd_tag            (ch2_rd_tag),
    .rsp_valid         (ch2_rsp_valid),
    .rsp_ready         (ch2_rsp_ready),
    .rsp_data          (ch2_rsp_data),
    .rsp_tag           (ch2_rsp_tag),
    .rd_idle           (channel_rd_idle[2])
  );

  ecc_channel u_channel_3 (
    .clk               (channel_clk[3]),
    .rst_n             (channel_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (channel_scan_out[3]),
    .req_valid         (channel_req_valid[3]),
    .req_ready         (channel_req_ready[3]),
    .req_addr          (channel_req_addr[3]),
    .req_data          (channel_req_data[3]),
    .req_strb          (channel_req_strb[3]),
    .flush             (channel_flush[3]),
    .flush_done        (channel_flush_done[3]),
    .idle              (channel_idle[3]),
    .err_corrected     (channel_err_corrected[3]),
    .err_uncorrectable (channel_err_uncorrectable[3]),
    .cfg_code_base     (channel_cfg_code_base[3]),
    .cfg_fold_window   (channel_cfg_fold_window[3]),
    .wr_valid          (ch3_wr_valid),
    .wr_ready          (ch3_wr_ready),
    .wr_addr           (ch3_wr_addr),
    .wr_data           (ch3_wr_data),
    .wr_strb           (ch3_wr_strb),
    .rd_valid          (ch3_rd_valid),
    .rd_ready          (ch3_rd_ready),
    .rd_addr           (ch3_rd_addr),
    .rd_tag            (ch3_rd_tag),
    .rsp_valid         (ch3_rsp_valid),
    .rsp_ready         (ch3_rsp_ready),
    .rsp_data          (ch3_rsp_data),
    .rsp_tag           (ch3_rsp_tag),
    .rd_idle           (channel_rd_idle[3])
  );

  ecc_channel u_channel_4 (
    .clk               (channel_clk[4]),
    .rst_n             (channel_rst_n[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (raw_scan_out[4]),
    .req_valid         (channel_req_valid[4]),
    .req_ready         (raw_req_ready[4]),
    .req_addr          (channel_req_addr[4]),
    .req_data          (channel_req_data[4]),
    .req_strb          (channel_req_strb[4]),
    .flush             (channel_flush[4]),
    .flush_done        (raw_flush_done[4]),
    .idle              (raw_idle[4]),
    .err_corrected     (raw_err_corrected[4]),
    .err_uncorrectable (raw_err_uncorrectable[4]),
    .cfg_code_base     (channel_cfg_code_base[4]),
    .cfg_fold_window   (channel_cfg_fold_window[4]),
    .wr_valid          (raw_wr_valid[4]),
    .wr_ready          (ch4_wr_ready),
    .wr_addr           (raw_wr_addr[4]),
    .wr_data           (raw_wr_data[4]),
    .wr_strb           (raw_wr_strb[4]),
    .rd_valid          (raw_rd_valid[4]),
    .rd_ready          (ch4_rd_ready),
    .rd_addr           (raw_rd_addr[4]),
    .rd_tag            (raw_rd_tag[4]),
    .rsp_valid         (ch4_rsp_valid),
    .rsp_ready         (raw_rsp_ready[4]),
    .rsp_data          (ch4_rsp_data),
    .rsp_tag           (ch4_rsp_tag),
    .rd_idle           (channel_rd_idle[4])
  );

  iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_4 (
    .iso_en    (iso_en[4]),
    .test_mode (test_mode),
    .data_in   ({
      raw_req_ready[4],
      raw_flush_done[4],
      raw_idle[4],
      raw_err_corrected[4],
      raw_err_uncorrectable[4],
      raw_wr_valid[4],
      raw_wr_addr[4],
      raw_wr_data[4],
      raw_wr_strb[4],
      raw_rd_valid[4],
      raw_rd_addr[4],
      raw_rd_tag[4],
      raw_rsp_ready[4],
      raw_scan_out[4]
    }),
    .data_out  ({
      channel_req_ready[4],
      channel_flush_done[4],
      channel_idle[4],
      channel_err_corrected[4],
      channel_err_uncorrectable[4],
      ch4_wr_valid,
      ch4_wr_addr,
      ch4_wr_data,
      ch4_wr_strb,
      ch4_rd_valid,
      ch4_rd_addr,
      ch4_rd_tag,
      ch4_rsp_ready,
      channel_scan_out[4]
    })
  );

  ecc_channel u_channel_5 (
    .clk               (channel_clk[5]),
    .rst_n             (channel_rst_n[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (raw_scan_out[5]),
    .req_valid         (channel_req_valid[5]),
    .req_ready         (raw_req_ready[5]),
    .req_addr          (channel_req_addr[5]),
    .req_data          (channel_req_data[5]),
    .req_strb          (channel_req_strb[5]),
    .flush             (channel_flush[5]),
    .flush_done        (raw_flush_done[5]),
    .idle              (raw_idle[5]),
    .err_corrected     (raw_err_corrected[5]),
    .err_uncorrectable (raw_err_uncorrectable[5]),
    .cfg_code_base     (channel_cfg_code_base[5]),
    .cfg_fold_window   (channel_cfg_fold_window[5]),
    .wr_valid          (raw_wr_valid[5]),
    .wr_ready          (ch5_wr_ready),
    .wr_addr           (raw_wr_addr[5]),
    .wr_data           (raw_wr_data[5]),
    .wr_strb           (raw_wr_strb[5]),
    .rd_valid          (raw_rd_valid[5]),
    .rd_ready          (ch5_rd_ready),
    .rd_addr           (raw_rd_addr[5]),
    .rd_tag            (raw_rd_tag[5]),
    .rsp_valid         (ch5_rsp_valid),
    .rsp_ready         (raw_rsp_ready[5]),
    .rsp_data          (ch5_rsp_data),
    .rsp_tag           (ch5_rsp_tag),
    .rd_idle           (channel_rd_idle[5])
  );

  iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_5 (
    .iso_en    (iso_en[5]),
    .test_mode (test_mode),
    .data_in   ({
      raw_req_ready[5],
      raw_flush_done[5],
      raw_idle[5],
      raw_err_corrected[5],
      raw_err_uncorrectable[5],
      raw_wr_valid[5],
      raw_wr_addr[5],
      raw_wr_data[5],
      raw_wr_strb[5],
      raw_rd_valid[5],
      raw_rd_addr[5],
      raw_rd_tag[5],
      raw_rsp_ready[5],
      raw_scan_out[5]
    }),
    .data_out  ({
      channel_req_ready[5],
      channel_flush_done[5],
      channel_idle[5],
      channel_err_corrected[5],
      channel_err_uncorrectable[5],
      ch5_wr_valid,
      ch5_wr_addr,
      ch5_wr_data,
      ch5_wr_strb,
      ch5_rd_valid,
      ch5_rd_addr,
      ch5_rd_tag,
      ch5_rsp_ready,
      channel_scan_out[5]
    })
  );

  ecc_channel u_channel_6 (
    .clk               (channel_clk[6]),
    .rst_n             (channel_rst_n[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (raw_scan_out[6]),
    .req_valid         (channel_req_valid[6]),
    .req_ready         (raw_req_ready[6]),
    .req_addr          (channel_req_addr[6]),
    .req_data          (channel_req_data[6]),
    .req_strb          (channel_req_strb[6]),
    .flush             (channel_flush[6]),
    .flush_done        (raw_flush_done[6]),
    .idle              (raw_idle[6]),
    .err_corrected     (raw_err_corrected[6]),
    .err_uncorrectable (raw_err_uncorrectable[6]),
    .cfg_code_base     (channel_cfg_code_base[6]),
    .cfg_fold_window   (channel_cfg_fold_window[6]),
    .wr_valid          (raw_wr_valid[6]),
    .wr_ready          (ch6_wr_ready),
    .wr_addr           (raw_wr_addr[6]),
    .wr_data           (raw_wr_data[6]),
    .wr_strb           (raw_wr_strb[6]),
    .rd_valid          (raw_rd_valid[6]),
    .rd_ready          (ch6_rd_ready),
    .rd_addr           (raw_rd_addr[6]),
    .rd_tag            (raw_rd_tag[6]),
    .rsp_valid         (ch6_rsp_valid),
    .rsp_ready         (raw_rsp_ready[6]),
    .rsp_data          (ch6_rsp_data),
    .rsp_tag           (ch6_rsp_tag),
    .rd_idle           (channel_rd_idle[6])
  );

  iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_6 (
    .iso_en    (iso_en[6]),
    .test_mode (test_mode),
    .data_in   ({
      raw_req_ready[6],
      raw_flush_done[6],
      raw_idle[6],
      raw_err_corrected[6],
      raw_err_uncorrectable[6],
      raw_wr_valid[6],
      raw_wr_addr[6],
      raw_wr_data[6],
      raw_wr_strb[6],
      raw_rd_valid[6],
      raw_rd_addr[6],
      raw_rd_tag[6],
      raw_rsp_ready[6],
      raw_scan_out[6]
    }),
    .data_out  ({
      channel_req_ready[6],
      channel_flush_done[6],
      channel_idle[6],
      channel_err_corrected[6],
      channel_err_uncorrectable[6],
      ch6_wr_valid,
      ch6_wr_addr,
      ch6_wr_data,
      ch6_wr_strb,
      ch6_rd_valid,
      ch6_rd_addr,
      ch6_rd_tag,
      ch6_rsp_ready,
      channel_scan_out[6]
    })
  );

  ecc_channel u_channel_7 (
    .clk               (channel_clk[7]),
    .rst_n             (channel_rst_n[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (raw_scan_out[7]),
    .req_valid         (channel_req_valid[7]),
    .req_ready         (raw_req_ready[7]),
    .req_addr          (channel_req_addr[7]),
    .req_data          (channel_req_data[7]),
    .req_strb          (channel_req_strb[7]),
    .flush             (channel_flush[7]),
    .flush_done        (raw_flush_done[7]),
    .idle              (raw_idle[7]),
    .err_corrected     (raw_err_corrected[7]),
    .err_uncorrectable (raw_err_uncorrectable[7]),
    .cfg_code_base     (channel_cfg_code_base[7]),
    .cfg_fold_window   (channel_cfg_fold_window[7]),
    .wr_valid          (raw_wr_valid[7]),
    .wr_ready          (ch7_wr_ready),
    .wr_addr           (raw_wr_addr[7]),
    .wr_data           (raw_wr_data[7]),
    .wr_strb           (raw_wr_strb[7]),
    .rd_valid          (raw_rd_valid[7]),
    .rd_ready          (ch7_rd_ready),
    .rd_addr           (raw_rd_addr[7]),
    .rd_tag            (raw_rd_tag[7]),
    .rsp_valid         (ch7_rsp_valid),
    .rsp_ready         (raw_rsp_ready[7]),
    .rsp_data          (ch7_rsp_data),
    .rsp_tag           (ch7_rsp_tag),
    .rd_idle           (channel_rd_idle[7])
  );

  iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp_7 (
    .iso_en    (iso_en[7]),
    .test_mode (test_mode),
    .data_in   ({
      raw_req_ready[7],
      raw_flush_done[7],
      raw_idle[7],
      raw_err_corrected[7],
      raw_err_uncorrectable[7],
      raw_wr_valid[7],
      raw_wr_addr[7],
      raw_wr_data[7],
      raw_wr_strb[7],
      raw_rd_valid[7],
      raw_rd_addr[7],
      raw_rd_tag[7],
      raw_rsp_ready[7],
      raw_scan_out[7]
    }),
    .data_out  ({
      channel_req_ready[7],
      channel_flush_done[7],
      channel_idle[7],
      channel_err_corrected[7],
      channel_err_uncorrectable[7],
      ch7_wr_valid,
      ch7_wr_addr,
      ch7_wr_data,
      ch7_wr_strb,
      ch7_rd_valid,
      ch7_rd_addr,
      ch7_rd_tag,
      ch7_rsp_ready,
      channel_scan_out[7]
    })
  );

  // Power sequencing
  assign upper_busy = |ingress_holds_upper | distributor_holds_upper | |channel_req_valid[7:4];

  power_sequencer u_power_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_async      (rst_n),
    .pwr_sw_good      (pwr_sw_good),
    .test_mode        (test_mode),
    .park_request     (park_request),
    .upper_busy       (upper_busy),
    .flush_done       (channel_flush_done[7:4]),
    .refuse_upper     (refuse_upper),
    .flush_upper      (flush_upper),
    .hold_reset_upper (hold_reset_upper),
    .iso_en           (iso_en),
    .parked           (parked),
    .pwr_sw_idle      (pwr_sw_idle),
    .pwr_good_sync    (pwr_good_sync),
    .status           (power_status)
  );

  // Register port and counters
  reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_reset_n     (reg_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_n_async     (rst_n),
    .cfg_code_base   (cfg_code_base),
    .cfg_fold_window (cfg_fold_window),
    .park_request    (park_request),
    .irq_enable      (irq_enable),
    .power_status    (power_status),
    .pwr_good_sync   (pwr_good_sync),
    .iso_en          (iso_en[4]),
    .corr_clear      (corr_clear),
    .uncorr_clear    (uncorr_clear),
    .parked_clear    (parked_clear),
    .irq_clear       (irq_clear),
    .corr_count      (corr_count),
    .uncorr_count    (uncorr_count),
    .parked_errors   (parked_errors),
    .irq_status      (irq_status)
  );

  error_counters u_error_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .err_corrected     (channel_err_corrected),
    .err_uncorrectable (channel_err_uncorrectable),
    .refused           (refused),
    .corr_clear        (corr_clear),
    .uncorr_clear      (uncorr_clear),
    .parked_clear      (parked_clear),
    .irq_clear         (irq_clear),
    .irq_enable        (irq_enable),
    .corr_count        (corr_count),
    .uncorr_count      (uncorr_count),
    .parked_errors     (parked_errors),
    .irq_status        (irq_status),
    .irq               (irq)
  );

endmodule
