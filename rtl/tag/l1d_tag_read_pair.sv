// Castout read data of two neighbouring banks, joined where their pins
// meet. Kept as a module of its own, so that synthesis can't fold the four
// banks' buses into one gate beside the castout buffer.
module l1d_tag_read_pair (
  input  logic [255:0] upper_data,
  input  logic [1:0]   upper_poison,
  input  logic [255:0] lower_data,
  input  logic [1:0]   lower_poison,
  output logic [255:0] pair_data,
  output logic [1:0]   pair_poison
);

  assign pair_data = upper_data | lower_data;
  assign pair_poison = upper_poison | lower_poison;

endmodule
