// CTU to region walk

module alf_ctu_region (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        advance,
  input  logic [7:0]  width,
  input  logic [7:0]  height,
  output logic [3:0]  region,
  output logic        ctu_last,
  output logic [11:0] ctu_index
);

  logic [7:0]  column_width;
  logic [7:0]  row_height;
  logic [1:0]  first_column;
  logic [1:0]  first_row;

  logic [7:0]  x;
  logic [7:0]  y;
  logic [7:0]  column_count;
  logic [7:0]  row_count;
  logic [1:0]  region_column;
  logic [1:0]  region_row;

  logic        x_end;
  logic        y_end;
  logic        column_end;
  logic        row_end;

  logic [7:0]  x_next;
  logic [7:0]  y_next;
  logic [7:0]  column_count_next;
  logic [7:0]  row_count_next;
  logic [1:0]  region_column_next;
  logic [1:0]  region_row_next;
  logic [11:0] ctu_index_next;

  logic [7:0]  candidate_x;
  logic [7:0]  candidate_y;
  logic [7:0]  candidate_column_count;
  logic [7:0]  candidate_row_count;
  logic [1:0]  candidate_region_column;
  logic [1:0]  candidate_region_row;
  logic [11:0] candidate_ctu_index;
  logic        candidate_ctu_last;

  // Size a region column and row
  assign column_width = 8'((9'(width) + 9'd1) >> 2);
  assign row_height   = 8'((9'(height) + 9'd1) >> 2);

  // Put every CTU into column or row 3 when the size rounds to zero
  assign first_column = (column_width == 8'd0) ? 2'd3 : 2'd0;
  assign first_row    = (row_height == 8'd0) ? 2'd3 : 2'd0;

  // Find the ends of the picture and of the region
  assign x_end      = (x == width - 8'd1);
  assign y_end      = (y == height - 8'd1);
  assign column_end = (region_column != 2'd3) && (column_count + 8'd1 == column_width);
  assign row_end    = (region_row != 2'd3) && (row_count + 8'd1 == row_height);

  // Step to the next CTU in raster order
  always_comb begin
    x_next             = x + 8'd1;
    y_next             = y;
    column_count_next  = column_count + 8'd1;
    row_count_next     = row_count;
    region_column_next = region_column;
    region_row_next    = region_row;
    ctu_index_next     = ctu_index + 12'd1;

    if (x_end) begin
      x_next             = 8'd0;
      column_count_next  = 8'd0;
      region_column_next = first_column;
      if (y_end) begin
        y_next          = 8'd0;
        row_count_next  = 8'd0;
        region_row_next = first_row;
        ctu_index_next  = 12'd0;
      end else begin
        y_next         = y + 8'd1;
        row_count_next = row_count + 8'd1;
        if (row_end) begin
          row_count_next  = 8'd0;
          region_row_next = region_row + 2'd1;
        end
      end
    end else if (column_end) begin
      column_count_next  = 8'd0;
      region_column_next = region_column + 2'd1;
    end
  end

  // Register the step one cycle ahead, so that a late advance only selects
  // it. An advance must therefore not come in the cycle right after a start
  // or another advance.
  always_ff @(posedge clk) begin
    candidate_x             <= x_next;
    candidate_y             <= y_next;
    candidate_column_count  <= column_count_next;
    candidate_row_count     <= row_count_next;
    candidate_region_column <= region_column_next;
    candidate_region_row    <= region_row_next;
    candidate_ctu_index     <= ctu_index_next;
    candidate_ctu_last      <= (x_next == width - 8'd1) && (y_next == height - 8'd1);
  end

  // Hold the walk between advances
  always_ff @(posedge clk) begin
    if (rst) begin
      x             <= 8'd0;
      y             <= 8'd0;
      column_count  <= 8'd0;
      row_count     <= 8'd0;
      region_column <= 2'd0;
      region_row    <= 2'd0;
      ctu_index     <= 12'd0;
      ctu_last      <= 1'b0;
    end else if (start) begin
      x             <= 8'd0;
      y             <= 8'd0;
      column_count  <= 8'd0;
      row_count     <= 8'd0;
      region_column <= first_column;
      region_row    <= first_row;
      ctu_index     <= 12'd0;
      ctu_last      <= (width == 8'd1) && (height == 8'd1);
    end else if (advance) begin
      x             <= candidate_x;
      y             <= candidate_y;
      column_count  <= candidate_column_count;
      row_count     <= candidate_row_count;
      region_column <= candidate_region_column;
      region_row    <= candidate_region_row;
      ctu_index     <= candidate_ctu_index;
      ctu_last      <= candidate_ctu_last;
    end
  end

  assign region = {region_row, region_column};

endmodule
