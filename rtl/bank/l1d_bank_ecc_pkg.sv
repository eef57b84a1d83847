package l1d_bank_ecc_pkg;

  localparam int DATA_BITS = 128;
  localparam int CHECK_BITS = 9;

  // the poison bit is protected as data bit 128
  localparam int CODED_BITS = DATA_BITS + 1;

  function automatic int weight(int value);
    int count;
    count = 0;
    for (int position = 0; position < CHECK_BITS; position++) begin
      count += (value >> position) & 1;
    end
    return count;
  endfunction

  // data columns: all 9-bit values of weight 3 ascending, then weight 5 ascending
  function automatic logic [CODED_BITS-1:0][CHECK_BITS-1:0] make_columns();
    logic [CODED_BITS-1:0][CHECK_BITS-1:0] columns;
    int index;
    columns = '0;
    index = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 0; value < (1 << CHECK_BITS); value++) begin
        if (weight(value) == target && index < CODED_BITS) begin
          columns[index] = CHECK_BITS'(value);
          index++;
        end
      end
    end
    return columns;
  endfunction

  function automatic logic [CHECK_BITS-1:0][CODED_BITS-1:0] make_rows(
    logic [CODED_BITS-1:0][CHECK_BITS-1:0] columns
  );
    logic [CHECK_BITS-1:0][CODED_BITS-1:0] rows;
    for (int row = 0; row < CHECK_BITS; row++) begin
      for (int column = 0; column < CODED_BITS; column++) begin
        rows[row][column] = columns[column][row];
      end
    end
    return rows;
  endfunction

  localparam logic [CODED_BITS-1:0][CHECK_BITS-1:0] ECC_COLUMNS = make_columns();
  localparam logic [CHECK_BITS-1:0][CODED_BITS-1:0] ECC_ROWS = make_rows(ECC_COLUMNS);
  localparam logic [CHECK_BITS-1:0] POISON_COLUMN = ECC_COLUMNS[DATA_BITS];

endpackage
