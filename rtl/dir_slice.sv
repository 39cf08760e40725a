module dir_slice #(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_phase,

  // crossbar
  input  logic        xb_lreq_valid,
  input  logic [95:0] xb_lreq_data,
  output logic [1:0]  xb_lreq_credit,
  input  logic        xb_rreq_valid,
  input  logic [95:0] xb_rreq_data,
  output logic [1:0]  xb_rreq_credit,
  input  logic        xb_prsp_valid,
  input  logic [95:0] xb_prsp_data,
  output logic        xb_prsp_credit,
  output logic        xb_fwd_valid,
  output logic [95:0] xb_fwd_data,
  input  logic [2:0]  xb_fwd_credit,
  output logic        xb_rsp_valid,
  output logic [95:0] xb_rsp_data,
  input  logic        xb_rsp_credit,

  // registers
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  // test
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic                ctrl_phase_q;
  logic                ctrl_clk;
  logic                core_reset_n;
  logic                core_reset_early_n;
  logic                ctrl_reset_early_n;
  logic                core_reset;
  logic                ctrl_reset_n;
  logic                ctrl_reset_core_n;
  logic                tap_reset_n;

  logic [2:0]          cfg_board_id;
  logic [5:0]          cfg_home_shift;
  logic                inj_arm;
  logic [1:0]          inj_array;
  logic [2:0]          inj_way;
  logic [6:0]          inj_mask;
  logic                inj_done;
  logic [15:0]         event_pulse;
  logic                err_valid;
  logic [3:0]          err_class;
  logic [7:0]          err_set;
  logic [2:0]          err_way;
  logic [7:0]          err_classes;
  logic [3:0]          err_corrected;
  logic [3:0]          err_uncorrectable;
  logic [3:0]          err_other;
  logic                init_done;
  logic [7:0]          pending_used;
  logic                bist_request_hold;
  logic                bist_hold;
  logic                core_idle;

  logic [7:0]          way_ce;
  logic [7:0]          way_we;
  logic [7:0][7:0]     way_addr;
  logic [7:0][127:0]   way_wdata;
  logic [7:0][127:0]   way_rdata;
  logic                repl_ce;
  logic                repl_we;
  logic [7:0]          repl_addr;
  logic [31:0]         repl_wdata;
  logic [31:0]         repl_rdata;
  logic [2:0]          pay_wen;
  logic [5:0]          pay_waddr;
  logic [2:0][63:0]    pay_wdata;
  logic [2:0]          pay_ren;
  logic [5:0]          pay_raddr;
  logic [2:0][63:0]    pay_rdata;

  logic                bist_request;
  logic                bist_reset_state;
  logic                bist_acknowledge;
  logic                bist_done;
  logic                bist_pass;
  logic [11:0]         bist_fail;
  logic [11:0][7:0]    bist_fail_address;
  logic                bist_running;
  logic                bist_select;
  logic                bist_rf_ce;
  logic                bist_write;
  logic [7:0]          bist_address;
  logic [1:0]          bist_pattern;
  logic                bist_array_check;
  logic                bist_rf_check;
  logic [1:0]          bist_expected;
  logic [11:0]         bist_macro_fail;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // control clock
  always_ff @(posedge core_clk)
    ctrl_phase_q <= ctrl_phase;

  ds_clock_gate u_ctrl_clock_gate (
    .clk         (core_clk),
    .enable      (ctrl_phase_q),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // reset synchronizers, passed by in scan test, each with a stage behind it
  ds_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .reset_in_n    (core_rst_n),
    .test_mode     (test_mode),
    .reset_early_n (core_reset_early_n),
    .reset_n       (core_reset_n)
  );

  assign core_reset = !core_reset_n;

  // Tag epoch: the upper bits of every tag that the slice sends, which the entry
  // index leaves unused. Each core reset alone advances it by one in its first
  // cycle, so that a response sent before the reset carries another epoch and is
  // dropped. A control reset alone keeps it. It is cleared only while both resets
  // are in effect, as at power-on.
  localparam int TAG_INDEX_BITS = $clog2(PENDING_ENTRIES);
  localparam int TAG_EPOCH_BITS = 8 - TAG_INDEX_BITS;

  logic [TAG_EPOCH_BITS-1:0] tag_epoch;
  logic                      core_reset_seen;
  logic [7:0]                tag_base;

  always_ff @(posedge core_clk) begin
    core_reset_seen <= core_reset;
    if (core_reset && !ctrl_reset_core_n) begin
      tag_epoch <= '0;
    end else if (core_reset && !core_reset_seen) begin
      tag_epoch <= tag_epoch + 1'b1;
    end
  end

  assign tag_base = {tag_epoch, TAG_INDEX_BITS'(0)};

  ds_reset_sync u_ctrl_reset_sync (
    .clk           (ctrl_clk),
    .reset_in_n    (ctrl_rst_n),
    .test_mode     (test_mode),
    .reset_early_n (ctrl_reset_early_n),
    .reset_n       (ctrl_reset_n)
  );

  ds_reset_sync u_ctrl_reset_core_sync (
    .clk        (core_clk),
    .reset_in_n (ctrl_rst_n),
    .test_mode  (test_mode),
    .reset_early_n (),
    .reset_n    (ctrl_reset_core_n)
  );

  // the TAP is not scanned, so its reset keeps the synchronizer in test
  ds_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_tap_reset_sync (
    .clk           (tap_tck),
    .reset_in_n    (tap_trst_n),
    .test_mode     (1'b0),
    .reset_early_n (),
    .reset_n       (tap_reset_n)
  );

  // protocol core
  ds_core #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_core (
    .clk            (core_clk),
    .rst            (core_reset),
    .tag_base       (tag_base),
    .lreq_valid     (xb_lreq_valid),
    .lreq_data      (xb_lreq_data),
    .lreq_credit    (xb_lreq_credit),
    .rreq_valid     (xb_rreq_valid),
    .rreq_data      (xb_rreq_data),
    .rreq_credit    (xb_rreq_credit),
    .prsp_valid     (xb_prsp_valid),
    .prsp_data      (xb_prsp_data),
    .prsp_credit    (xb_prsp_credit),
    .fwd_valid      (xb_fwd_valid),
    .fwd_data       (xb_fwd_data),
    .fwd_credit     (xb_fwd_credit),
    .rsp_valid      (xb_rsp_valid),
    .rsp_data       (xb_rsp_data),
    .rsp_credit     (xb_rsp_credit),
    .cfg_board_id   (cfg_board_id),
    .cfg_home_shift (cfg_home_shift),
    .inj_arm        (inj_arm),
    .inj_array      (inj_array),
    .inj_way        (inj_way),
    .inj_mask       (inj_mask),
    .inj_done       (inj_done),
    .event_pulse    (event_pulse),
    .err_valid      (err_valid),
    .err_class      (err_class),
    .err_set        (err_set),
    .err_way        (err_way),
    .err_classes    (err_classes),
    .err_corrected  (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_other      (err_other),
    .init_done      (init_done),
    .pending_used   (pending_used),
    .bist_request_hold (bist_request_hold),
    .bist_hold      (bist_hold),
    .core_idle      (core_idle),
    .way_ce         (way_ce),
    .way_we         (way_we),
    .way_addr       (way_addr),
    .way_wdata      (way_wdata),
    .way_rdata      (way_rdata),
    .repl_ce        (repl_ce),
    .repl_we        (repl_we),
    .repl_addr      (repl_addr),
    .repl_wdata     (repl_wdata),
    .repl_rdata     (repl_rdata),
    .pay_wen        (pay_wen),
    .pay_waddr      (pay_waddr),
    .pay_wdata      (pay_wdata),
    .pay_ren        (pay_ren),
    .pay_raddr      (pay_raddr),
    .pay_rdata      (pay_rdata)
  );

  // registers
  ds_regs u_regs (
    .core_clk           (core_clk),
    .ctrl_clk           (ctrl_clk),
    .ctrl_edge          (ctrl_phase_q),
    .core_reset_n       (core_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .ctrl_reset_early_n (ctrl_reset_early_n),
    .ctrl_reset_n       (ctrl_reset_n),
    .ctrl_reset_core_n  (ctrl_reset_core_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .irq                (irq),
    .cfg_board_id       (cfg_board_id),
    .cfg_home_shift     (cfg_home_shift),
    .inj_arm            (inj_arm),
    .inj_array          (inj_array),
    .inj_way            (inj_way),
    .inj_mask           (inj_mask),
    .inj_done           (inj_done),
    .event_pulse        (event_pulse),
    .err_valid          (err_valid),
    .err_class          (err_class),
    .err_set            (err_set),
    .err_way            (err_way),
    .err_classes        (err_classes),
    .err_corrected      (err_corrected),
    .err_uncorrectable  (err_uncorrectable),
    .err_other          (err_other),
    .init_done          (init_done),
    .pending_used       (pending_used),
    .bist_running       (bist_running)
  );

  // test access and memory bist
  ds_tap u_tap (
    .tck               (tap_tck),
    .reset_n           (tap_reset_n),
    .tms               (tap_tms),
    .tdi               (tap_tdi),
    .tdo               (tap_tdo),
    .bist_request      (bist_request),
    .reset_state       (bist_reset_state),
    .bist_acknowledge  (bist_acknowledge),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  ds_bist u_bist (
    .clk           (core_clk),
    .reset         (core_reset),
    .control_reset (!ctrl_reset_core_n),
    .tap_request   (bist_request),
    .tap_reset     (bist_reset_state),
    .acknowledge   (bist_acknowledge),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail          (bist_fail),
    .fail_address  (bist_fail_address),
    .running       (bist_running),
    .request_hold  (bist_request_hold),
    .bist_hold     (bist_hold),
    .core_idle     (core_idle),
    .select        (bist_select),
    .rf_ce         (bist_rf_ce),
    .write         (bist_write),
    .address       (bist_address),
    .pattern       (bist_pattern),
    .array_check   (bist_array_check),
    .rf_check      (bist_rf_check),
    .expected      (bist_expected),
    .macro_fail    (bist_macro_fail)
  );

  // The way and replacement macros are accessed in every cycle of a bist run,
  // so their bist enable is the select itself.

  // directory ways
  ds_sram_256x128 u_dir0 (
    .clk         (core_clk),
    .ce          (way_ce[0]),
    .we          (way_we[0]),
    .addr        (way_addr[0]),
    .wdata       (way_wdata[0]),
    .rdata       (way_rdata[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[0])
  );

  ds_sram_256x128 u_dir1 (
    .clk         (core_clk),
    .ce          (way_ce[1]),
    .we          (way_we[1]),
    .addr        (way_addr[1]),
    .wdata       (way_wdata[1]),
    .rdata       (way_rdata[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[1])
  );

  ds_sram_256x128 u_dir2 (
    .clk         (core_clk),
    .ce          (way_ce[2]),
    .we          (way_we[2]),
    .addr        (way_addr[2]),
    .wdata       (way_wdata[2]),
    .rdata       (way_rdata[2]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[2])
  );

  ds_sram_256x128 u_dir3 (
    .clk         (core_clk),
    .ce          (way_ce[3]),
    .we          (way_we[3]),
    .addr        (way_addr[3]),
    .wdata       (way_wdata[3]),
    .rdata       (way_rdata[3]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[3])
  );

  // rdc tag ways
  ds_sram_256x128 u_tag0 (
    .clk         (core_clk),
    .ce          (way_ce[4]),
    .we          (way_we[4]),
    .addr        (way_addr[4]),
    .wdata       (way_wdata[4]),
    .rdata       (way_rdata[4]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[4])
  );

  ds_sram_256x128 u_tag1 (
    .clk         (core_clk),
    .ce          (way_ce[5]),
    .we          (way_we[5]),
    .addr        (way_addr[5]),
    .wdata       (way_wdata[5]),
    .rdata       (way_rdata[5]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[5])
  );

  ds_sram_256x128 u_tag2 (
    .clk         (core_clk),
    .ce          (way_ce[6]),
    .we          (way_we[6]),
    .addr        (way_addr[6]),
    .wdata       (way_wdata[6]),
    .rdata       (way_rdata[6]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[6])
  );

  ds_sram_256x128 u_tag3 (
    .clk         (core_clk),
    .ce          (way_ce[7]),
    .we          (way_we[7]),
    .addr        (way_addr[7]),
    .wdata       (way_wdata[7]),
    .rdata       (way_rdata[7]),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[7])
  );

  // replacement state
  ds_sram_256x32 u_repl (
    .clk         (core_clk),
    .ce          (repl_ce),
    .we          (repl_we),
    .addr        (repl_addr),
    .wdata       (repl_wdata),
    .rdata       (repl_rdata),
    .bist_select (bist_select),
    .bist_ce     (bist_select),
    .bist_we     (bist_write),
    .bist_addr   (bist_address),
    .bist_data   (bist_pattern),
    .bist_check  (bist_array_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[8])
  );

  // pending payloads
  ds_rf_64x64 u_pay0 (
    .clk         (core_clk),
    .wen         (pay_wen[0]),
    .waddr       (pay_waddr),
    .wdata       (pay_wdata[0]),
    .ren         (pay_ren[0]),
    .raddr       (pay_raddr),
    .rdata       (pay_rdata[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_rf_ce),
    .bist_we     (bist_write),
    .bist_addr   (bist_address[5:0]),
    .bist_data   (bist_pattern),
    .bist_check  (bist_rf_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[9])
  );

  ds_rf_64x64 u_pay1 (
    .clk         (core_clk),
    .wen         (pay_wen[1]),
    .waddr       (pay_waddr),
    .wdata       (pay_wdata[1]),
    .ren         (pay_ren[1]),
    .raddr       (pay_raddr),
    .rdata       (pay_rdata[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_rf_ce),
    .bist_we     (bist_write),
    .bist_addr   (bist_address[5:0]),
    .bist_data   (bist_pattern),
    .bist_check  (bist_rf_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[10])
  );

  ds_rf_64x64 u_pay2 (
    .clk         (core_clk),
    .wen         (pay_wen[2]),
    .waddr       (pay_waddr),
    .wdata       (pay_wdata[2]),
    .ren         (pay_ren[2]),
    .raddr       (pay_raddr),
    .rdata       (pay_rdata[2]),
    .bist_select (bist_select),
    .bist_ce     (bist_rf_ce),
    .bist_we     (bist_write),
    .bist_addr   (bist_address[5:0]),
    .bist_data   (bist_pattern),
    .bist_check  (bist_rf_check),
    .bist_expect (bist_expected),
    .bist_fail   (bist_macro_fail[11])
  );

endmodule
