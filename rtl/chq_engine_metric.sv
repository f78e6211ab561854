module chq_engine_metric (
  input  logic [3:0][9:0] error,
  input  logic [13:0]     parent_metric,
  output logic [13:0]     metric
);

  localparam int ROWS = 41;

  logic [ROWS-1:0][21:0] row;
  logic [21:0]           total;

  // folded squares of the error magnitudes
  // a negative error e is squared as u^2 + 2u + 1 with u = ~e, which avoids a negation
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] value;
      logic [8:0] magnitude;
      logic       negative;

      value     = error[k];
      negative  = value[9];
      magnitude = value[8:0] ^ {9{negative}};

      for (int i = 0; i < 9; i++) begin
        row[k * 10 + i] = magnitude[i] ? ((22'(magnitude >> (i + 1)) << (2 * i + 2)) | (22'd1 << (2 * i))) : 22'd0;
      end
      row[k * 10 + 9] = negative ? {12'd0, magnitude, 1'b1} : 22'd0;
    end

    row[40] = {2'd0, parent_metric, 6'd0};
  end

  // metric sum
  always_comb begin
    total = '0;
    for (int j = 0; j < ROWS; j++) begin
      total = total + row[j];
    end
  end

  // the total stays below 2^21, so bit 20 alone flags a metric above 16383
  assign metric = total[20] ? 14'h3fff : total[19:6];

endmodule
