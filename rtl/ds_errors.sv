module ds_errors
  import ds_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       array_valid,
  input  logic       array_directory,
  input  logic [7:0] array_set,
  input  logic [7:0] way_corrected,
  input  logic [7:0] way_uncorrectable,
  input  logic       repl_corrected,
  input  logic       repl_uncorrectable,
  input  logic       response_dropped,
  input  logic [2:0] proto_errors,

  // the first error of the cycle, for the log
  output logic       err_valid,
  output logic [3:0] err_class,
  output logic [7:0] err_set,
  output logic [2:0] err_way,

  // every class and every error of the cycle
  output logic [7:0] err_classes,
  output logic [3:0] err_corrected,
  output logic [3:0] err_uncorrectable,
  output logic [3:0] err_other
);

  logic [17:0] array_bits;
  logic        array_report;
  logic [4:0]  chosen_bit;
  logic [3:0]  report_class;
  logic [2:0]  report_way;
  logic [3:0]  class_code;
  logic [7:0]  classes;
  logic [3:0]  corrected_sum;
  logic [3:0]  uncorrectable_sum;
  logic [3:0]  other_sum;

  assign array_bits = array_valid ? {repl_uncorrectable, repl_corrected, way_uncorrectable, way_corrected} : 18'd0;

  always_comb begin
    chosen_bit = 5'd0;
    array_report = 1'b0;
    for (int b = 17; b >= 0; b--) begin
      if (array_bits[b]) begin
        chosen_bit = 5'(b);
        array_report = 1'b1;
      end
    end
    report_way = chosen_bit[2:0];
    if (chosen_bit == 5'd16) begin
      report_class = ERR_REP_CE;
      report_way = 3'd0;
    end else if (chosen_bit == 5'd17) begin
      report_class = ERR_REP_UE;
      report_way = 3'd0;
    end else if (chosen_bit[3]) begin
      report_class = array_directory ? ERR_DIR_UE : ERR_TAG_UE;
    end else begin
      report_class = array_directory ? ERR_DIR_CE : ERR_TAG_CE;
    end

    if (array_report) begin
      class_code = report_class;
    end else if (response_dropped) begin
      class_code = ERR_RESP;
    end else begin
      class_code = ERR_PROTO;
    end
  end

  // counts
  always_comb begin
    corrected_sum = {3'd0, array_bits[16]};
    uncorrectable_sum = {3'd0, array_bits[17]};
    for (int w = 0; w < 8; w++) begin
      corrected_sum = corrected_sum + {3'd0, array_bits[w]};
      uncorrectable_sum = uncorrectable_sum + {3'd0, array_bits[8 + w]};
    end
    other_sum = uncorrectable_sum + {3'd0, response_dropped} + {3'd0, proto_errors[0]} + {3'd0, proto_errors[1]}
              + {3'd0, proto_errors[2]};

    classes = 8'd0;
    classes[ERR_DIR_CE[2:0]] = array_directory & (|array_bits[7:0]);
    classes[ERR_DIR_UE[2:0]] = array_directory & (|array_bits[15:8]);
    classes[ERR_TAG_CE[2:0]] = ~array_directory & (|array_bits[7:0]);
    classes[ERR_TAG_UE[2:0]] = ~array_directory & (|array_bits[15:8]);
    classes[ERR_REP_CE[2:0]] = array_bits[16];
    classes[ERR_REP_UE[2:0]] = array_bits[17];
    classes[ERR_RESP[2:0]] = response_dropped;
    classes[ERR_PROTO[2:0]] = |proto_errors;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_class <= 4'd0;
      err_set <= 8'd0;
      err_way <= 3'd0;
      err_classes <= 8'd0;
      err_corrected <= 4'd0;
      err_uncorrectable <= 4'd0;
      err_other <= 4'd0;
    end else begin
      err_valid <= |classes;
      err_class <= class_code;
      err_set <= array_report ? array_set : 8'd0;
      err_way <= array_report ? report_way : 3'd0;
      err_classes <= classes;
      err_corrected <= corrected_sum;
      err_uncorrectable <= uncorrectable_sum;
      err_other <= other_sum;
    end
  end

endmodule
