module ds_regs (
  input  logic         core_clk,
  input  logic         ctrl_clk,
  input  logic         ctrl_edge,
  input  logic         core_reset_n,
  input  logic         core_reset_early_n,
  input  logic         ctrl_reset_early_n,
  input  logic         ctrl_reset_n,
  input  logic         ctrl_reset_core_n,

  // axi4-lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  // configuration and error injection
  output logic [2:0]   cfg_board_id,
  output logic [5:0]   cfg_home_shift,
  output logic         inj_arm,
  output logic [1:0]   inj_array,
  output logic [2:0]   inj_way,
  output logic [6:0]   inj_mask,
  input  logic         inj_done,

  // events, errors and status
  input  logic [15:0]  event_pulse,
  input  logic         err_valid,
  input  logic [3:0]   err_class,
  input  logic [7:0]   err_set,
  input  logic [2:0]   err_way,
  input  logic [7:0]   err_classes,
  input  logic [3:0]   err_corrected,
  input  logic [3:0]   err_uncorrectable,
  input  logic [3:0]   err_other,
  input  logic         init_done,
  input  logic [7:0]   pending_used,
  input  logic         bist_running
);

  localparam logic [15:0] VERSION_ADDRESS    = 16'h0000;
  localparam logic [15:0] CONFIG_ADDRESS     = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0008;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0010;
  localparam logic [15:0] ERR_INJECT_ADDRESS = 16'h0014;
  localparam logic [15:0] ERR_ADDR_ADDRESS   = 16'h0018;
  localparam logic [15:0] ERR_INFO_ADDRESS   = 16'h001C;
  localparam logic [15:0] ERR_COUNT_ADDRESS  = 16'h0020;
  localparam logic [15:0] ERR_CLEAR_ADDRESS  = 16'h0024;
  localparam logic [15:0] COUNT_CTRL_ADDRESS = 16'h0080;
  localparam logic [9:0]  COUNT_PAGE         = 10'h003;
  localparam logic [31:0] VERSION            = 32'h0001_0500;

  logic              ctrl_reset;
  logic              core_reset;
  logic              control_reset;

  logic              awready_q;
  logic              wready_q;
  logic              arready_q;
  logic              aw_take;
  logic              w_take;
  logic              ar_take;
  logic              aw_full;
  logic              w_full;
  logic              ar_full;
  logic              aw_full_next;
  logic              w_full_next;
  logic              ar_full_next;
  logic              bvalid_next;
  logic              rvalid_next;
  logic              response_next;
  logic              write_go;
  logic              read_go;
  logic              write_pulse;
  logic [15:0]       write_address;
  logic [13:0]       write_data;
  logic [1:0]        write_strobe;
  logic [15:0]       read_address;
  logic [31:0]       read_value;

  logic              write_enable;
  logic [12:0]       write_mask;
  logic [12:0]       write_bits;
  logic              write_config;
  logic              write_irq_status;
  logic              write_irq_enable;
  logic              write_inject;
  logic              error_clear;
  logic              count_clear;

  logic [31:0]       config_value;
  logic [7:0]        irq_status;
  logic [7:0]        irq_enable;
  logic [7:0]        irq_raise;
  logic [12:0]       inject;
  logic [12:0]       inject_next;
  logic              error_logged;
  logic [3:0]        error_class;
  logic [7:0]        error_set;
  logic [2:0]        error_way;
  logic [15:0]       corrected_count;
  logic [15:0]       corrected_base;
  logic [15:0]       other_count;
  logic [15:0]       other_base;
  logic [16:0]       corrected_sum;
  logic [16:0]       other_sum;
  logic [15:0][31:0] count;
  logic [15:0][3:0]  count_step;
  logic [31:0]       version_bits;

  assign ctrl_reset    = !ctrl_reset_n;
  assign core_reset    = !core_reset_n;
  assign control_reset = !ctrl_reset_core_n;

  // axi handshakes, ctrl_clk
  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_arready = arready_q;
  assign axi_bresp   = 2'b00;
  assign axi_rresp   = 2'b00;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take  = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;

  // A read taken in the same cycle as a write address or data waits for the
  // write to finish. It also waits out write_pulse, so it sees the new value.
  // An access taken as a core reset begins waits until the core registers
  // have left it, so that it never writes or reads a register in reset.
  assign write_go      = aw_full && w_full && !core_reset;
  assign read_go       = ar_full && !aw_full && !w_full && !axi_bvalid && !axi_rvalid && !write_pulse && !core_reset;
  assign aw_full_next  = (aw_full || aw_take) && !write_go;
  assign w_full_next   = (w_full || w_take) && !write_go;
  assign ar_full_next  = (ar_full || ar_take) && !read_go;
  assign bvalid_next   = write_go || (axi_bvalid && !axi_bready);
  assign rvalid_next   = read_go || (axi_rvalid && !axi_rready);
  assign response_next = bvalid_next || rvalid_next;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      ar_full     <= 1'b0;
      write_pulse <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      aw_full     <= aw_full_next;
      w_full      <= w_full_next;
      ar_full     <= ar_full_next;
      write_pulse <= write_go;
      axi_bvalid  <= bvalid_next;
      axi_rvalid  <= rvalid_next;
    end
  end

  // The readies are registers, so they change only at control edges. They take
  // each reset from its selection, a clock ahead of the registers, so that the
  // last access before a reset is taken no later than the edge at which the
  // registers behind it enter the reset.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset || core_reset || !ctrl_reset_early_n || !core_reset_early_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= !aw_full_next && (w_full_next || !ar_full_next) && !response_next;
      wready_q  <= !w_full_next && (aw_full_next || !ar_full_next) && !response_next;
      arready_q <= !ar_full_next && !aw_full_next && !w_full_next && !response_next;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_take)
      write_address <= axi_awaddr;
    if (w_take)
      write_data <= axi_wdata[13:0];
    if (w_take)
      write_strobe <= axi_wstrb[1:0];
    if (ar_take)
      read_address <= axi_araddr;
    if (read_go)
      axi_rdata <= read_value;
  end

  // version, one tie pair per bit
  for (genvar k = 0; k < 32; k++) begin : g_version
    ds_version_bit #(
      .VALUE (VERSION[k])
    ) u_version_bit (
      .level (version_bits[k])
    );
  end

  // read mux
  assign config_value = {18'd0, cfg_home_shift, 5'd0, cfg_board_id};

  always_comb begin
    case (read_address)
      VERSION_ADDRESS:    read_value = version_bits;
      CONFIG_ADDRESS:     read_value = config_value;
      STATUS_ADDRESS:     read_value = {16'd0, pending_used, 6'd0, bist_running, init_done};
      IRQ_STATUS_ADDRESS: read_value = {24'd0, irq_status};
      IRQ_ENABLE_ADDRESS: read_value = {24'd0, irq_enable};
      ERR_INJECT_ADDRESS: read_value = {19'd0, inject};
      ERR_ADDR_ADDRESS:   read_value = {21'd0, error_way, error_set};
      ERR_INFO_ADDRESS:   read_value = {error_logged, 27'd0, error_class};
      ERR_COUNT_ADDRESS:  read_value = {other_count, corrected_count};
      default:            read_value = '0;
    endcase
    if (read_address[15:6] == COUNT_PAGE && read_address[1:0] == 2'b00)
      read_value = count[read_address[5:2]];
  end

  // ctrl_edge is the registered enable of the control clock gate, so it is high
  // exactly in the core cycles that end on a ctrl_clk edge. Gating write_pulse
  // with it takes each one-ctrl-cycle pulse into the core domain once.
  assign write_enable = write_pulse && ctrl_edge;
  assign write_mask   = {{5{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_bits   = write_data[12:0] & write_mask;

  assign write_config     = write_enable && (write_address == CONFIG_ADDRESS);
  assign write_irq_status = write_enable && (write_address == IRQ_STATUS_ADDRESS);
  assign write_irq_enable = write_enable && (write_address == IRQ_ENABLE_ADDRESS);
  assign write_inject     = write_enable && (write_address == ERR_INJECT_ADDRESS);
  assign error_clear      = write_enable && (write_address == ERR_CLEAR_ADDRESS) && write_bits[0];
  assign count_clear      = write_enable && (write_address == COUNT_CTRL_ADDRESS) && write_bits[0];

  // configuration, kept through a control reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_board_id   <= 3'd0;
      cfg_home_shift <= 6'd40;
    end else if (write_config) begin
      cfg_board_id   <= write_strobe[0] ? write_data[2:0] : cfg_board_id;
      cfg_home_shift <= write_strobe[1] ? write_data[13:8] : cfg_home_shift;
    end
  end

  // interrupts
  assign irq_raise = err_classes;

  always_ff @(posedge core_clk) begin
    if (control_reset) begin
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
    end else begin
      irq_status <= (irq_status & ~(write_irq_status ? write_bits[7:0] : 8'd0)) | irq_raise;
      irq_enable <= write_irq_enable ? ((irq_enable & ~write_mask[7:0]) | write_bits[7:0]) : irq_enable;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

  // error injection
  assign inject_next = (inject & ~write_mask) | write_bits;

  always_ff @(posedge core_clk) begin
    if (control_reset)
      inject <= 13'd0;
    else if (write_inject)
      inject <= inject_next;
    else if (inj_done)
      inject[0] <= 1'b0;
  end

  assign inj_arm   = inject[0];
  assign inj_array = inject[2:1];
  assign inj_way   = inject[5:3];
  assign inj_mask  = inject[12:6];

  // first error
  always_ff @(posedge core_clk) begin
    if (control_reset) begin
      error_logged <= 1'b0;
      error_class  <= 4'd0;
      error_set    <= 8'd0;
      error_way    <= 3'd0;
    end else if (err_valid && (!error_logged || error_clear)) begin
      error_logged <= 1'b1;
      error_class  <= err_class;
      error_set    <= err_set;
      error_way    <= err_way;
    end else if (error_clear) begin
      error_logged <= 1'b0;
      error_class  <= 4'd0;
      error_set    <= 8'd0;
      error_way    <= 3'd0;
    end
  end

  // error counts, saturating, with several errors possible in one cycle
  assign corrected_base = error_clear ? 16'd0 : corrected_count;
  assign other_base     = error_clear ? 16'd0 : other_count;
  assign corrected_sum  = {1'b0, corrected_base} + {13'd0, err_corrected};
  assign other_sum      = {1'b0, other_base} + {13'd0, err_other};

  always_ff @(posedge core_clk) begin
    if (control_reset) begin
      corrected_count <= 16'd0;
      other_count     <= 16'd0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      other_count     <= other_sum[16] ? 16'hFFFF : other_sum[15:0];
    end
  end

  // event counters, saturating, where counts 12 and 13 take the error counts
  always_comb begin
    for (int i = 0; i < 16; i++)
      count_step[i] = {3'd0, event_pulse[i]};
    count_step[12] = err_corrected;
    count_step[13] = err_uncorrectable;
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (control_reset || count_clear)
        count[i] <= 32'd0;
      else if ({1'b0, count[i]} + {29'd0, count_step[i]} > 33'h0_FFFF_FFFF)
        count[i] <= 32'hFFFF_FFFF;
      else
        count[i] <= count[i] + {28'd0, count_step[i]};
    end
  end

  logic unused_error_pulses;
  assign unused_error_pulses = ^event_pulse[13:12];

endmodule
