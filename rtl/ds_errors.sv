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

  output logic       err_valid,
  output logic [3:0] err_class,
  output logic [7:0] err_set,
  output logic [2:0] err_way,
  output logic       err_corrected,
  output logic       err_other,
  output logic       corrected_event,
  output logic       uncorrectable_event
);

  // array errors of one op wait here and leave one per cycle, and a newer op replaces what is left
  logic [17:0] pending;
  logic        pending_directory;
  logic [7:0]  pending_set;
  logic [2:0]  response_count;
  logic [2:0]  proto_count;
  logic [17:0] chosen;
  logic        array_report;
  logic [4:0]  chosen_bit;
  logic [3:0]  report_class;
  logic [2:0]  report_way;
  logic        report_response;
  logic        report_proto;
  logic [2:0]  proto_arrivals;

  always_comb begin
    chosen = 18'd0;
    chosen_bit = 5'd0;
    array_report = 1'b0;
    for (int b = 17; b >= 0; b--) begin
      if (pending[b]) begin
        chosen_bit = 5'(b);
        array_report = 1'b1;
      end
    end
    chosen[chosen_bit] = array_report;
    report_way = chosen_bit[2:0];
    if (chosen_bit == 5'd16) begin
      report_class = ERR_REP_CE;
      report_way = 3'd0;
    end else if (chosen_bit == 5'd17) begin
      report_class = ERR_REP_UE;
      report_way = 3'd0;
    end else if (chosen_bit[3]) begin
      report_class = pending_directory ? ERR_DIR_UE : ERR_TAG_UE;
    end else begin
      report_class = pending_directory ? ERR_DIR_CE : ERR_TAG_CE;
    end
    report_response = ~array_report & (response_count != 3'd0);
    report_proto = ~array_report & ~report_response & (proto_count != 3'd0);
    proto_arrivals = {2'd0, proto_errors[0]} + {2'd0, proto_errors[1]} + {2'd0, proto_errors[2]};
  end

  function automatic logic [2:0] saturate(input logic [3:0] value);
    saturate = (value > 4'd7) ? 3'd7 : value[2:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 18'd0;
      pending_directory <= 1'b0;
      pending_set <= 8'd0;
      response_count <= 3'd0;
      proto_count <= 3'd0;
      err_valid <= 1'b0;
      err_class <= 4'd0;
      err_set <= 8'd0;
      err_way <= 3'd0;
      err_corrected <= 1'b0;
      err_other <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      if (array_valid) begin
        pending <= {repl_uncorrectable, repl_corrected, way_uncorrectable, way_corrected};
        pending_directory <= array_directory;
        pending_set <= array_set;
      end else begin
        pending <= pending & ~chosen;
      end
      response_count <= saturate({1'b0, response_count} + {3'd0, response_dropped} - {3'd0, report_response});
      proto_count <= saturate({1'b0, proto_count} + {1'b0, proto_arrivals} - {3'd0, report_proto});

      err_valid <= array_report | report_response | report_proto;
      err_class <= array_report ? report_class : (report_response ? ERR_RESP : ERR_PROTO);
      err_set <= array_report ? pending_set : 8'd0;
      err_way <= array_report ? report_way : 3'd0;
      err_corrected <= array_report & ~report_class[0];
      err_other <= (array_report & report_class[0]) | report_response | report_proto;
      corrected_event <= array_report & ~report_class[0];
      uncorrectable_event <= array_report & report_class[0];
    end
  end

endmodule
