package csm_pkg;

  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int ANGLES_MAX = 15;
  localparam int POINTS_MAX = 256;
  localparam int GRID_SIZE = 128;

  // bank of a grid word: row bit 0 and the column word, scrambled by row bits 3..1
  function automatic logic [2:0] bank_of(input logic [6:0] row, input logic [1:0] column_word);
    bank_of = {row[0], column_word} ^ row[3:1];
  endfunction

  function automatic logic [7:0] bank_address(input logic [1:0] level, input logic [6:0] row);
    bank_address = {level, row[6:1]};
  endfunction

endpackage
