module l1d_bank_check
  import l1d_bank_ecc_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  input  logic                  poison,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic [DATA_BITS-1:0]  flip,
  output logic [DATA_BITS-1:0]  fixed_data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [CHECK_BITS-1:0] code;
  logic [DATA_BITS-1:0]  data_match;
  logic [CHECK_BITS-1:0] check_match;
  logic                  poison_match;
  logic                  data_error;
  logic                  check_error;
  logic                  single_error;
  logic                  fixed_poison;

  l1d_bank_encode u_encode (
    .data   (data),
    .poison (poison),
    .check  (code)
  );

  assign syndrome = code ^ check;

  // syndrome decode
  for (genvar column = 0; column < DATA_BITS; column++) begin : g_data
    assign data_match[column] = syndrome == ECC_COLUMNS[column];
  end

  for (genvar column = 0; column < CHECK_BITS; column++) begin : g_check
    assign check_match[column] = syndrome == CHECK_BITS'(1 << column);
  end

  assign poison_match = syndrome == POISON_COLUMN;

  assign data_error = |data_match;
  assign check_error = |check_match;
  assign single_error = data_error | poison_match | check_error;

  assign flip = data_match;
  assign fixed_data = data ^ flip;

  // a word poisoned after correction is uncorrectable
  assign fixed_poison = poison ^ poison_match;
  assign corrected = ~fixed_poison & single_error;
  assign uncorrectable = fixed_poison | (|syndrome & ~single_error);

endmodule
