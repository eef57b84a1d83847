module l1d_return_pair (
  input  logic [255:0] upper_data,
  input  logic         upper_err,
  input  logic [255:0] lower_data,
  input  logic         lower_err,
  output logic [255:0] pair_data,
  output logic         pair_err
);

  assign pair_data = upper_data | lower_data;
  assign pair_err = upper_err | lower_err;

endmodule
