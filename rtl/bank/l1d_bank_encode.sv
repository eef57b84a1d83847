module l1d_bank_encode
  import l1d_bank_ecc_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  input  logic                  poison,
  output logic [CHECK_BITS-1:0] check
);

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
    assign check[row] = ^({poison, data} & ECC_ROWS[row]);
  end

endmodule
