// Solver slot sequencer

module alf_solver_seq
  import alf_solver_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       hold_value,
  input  logic       hold_memory,
  input  logic       coef_busy,
  input  logic       cost_busy,
  input  logic       recip_ready,
  input  logic       pivot_fail,
  output logic       issue,
  output logic       read_enable,
  output logic [5:0] read_addr,
  output logic [2:0] x_select,
  output logic [3:0] y_select,
  output logic [3:0] read_index,
  output logic [2:0] shift_select,
  output logic       subtract,
  output logic       last,
  output logic [7:0] dest,
  output logic [5:0] write_addr,
  output logic [3:0] write_index,
  output logic       capture,
  output logic       diagonal,
  output logic       recip_taken,
  output logic       finish
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] PRE = 4'd1;
  localparam logic [3:0] VCOL = 4'd2;
  localparam logic [3:0] WPIVOT = 4'd3;
  localparam logic [3:0] WROW = 4'd4;
  localparam logic [3:0] MSTORE = 4'd5;
  localparam logic [3:0] LCOL = 4'd6;
  localparam logic [3:0] FORWARD = 4'd7;
  localparam logic [3:0] SCALE = 4'd8;
  localparam logic [3:0] BACKWARD = 4'd9;
  localparam logic [3:0] FACTOR = 4'd10;
  localparam logic [3:0] SQUARE = 4'd11;
  localparam logic [3:0] RATE = 4'd12;
  localparam logic [3:0] CROSS = 4'd13;
  localparam logic [3:0] QUAD = 4'd14;
  localparam logic [3:0] DRAIN = 4'd15;

  localparam logic [5:0] CROSS_BASE = 6'd45;
  localparam logic [5:0] RECIP_BASE = 6'd54;

  logic [3:0] state;
  logic [3:0] column;
  logic [3:0] row;
  logic [3:0] step;
  logic [3:0] state_next;
  logic [3:0] column_next;
  logic [3:0] row_next;
  logic [3:0] step_next;
  logic       slot;
  logic       wait_value;
  logic       wait_memory;
  logic       wait_coef;
  logic       wait_recip;
  logic       hold;
  logic [3:0] term;
  logic [3:0] back_term;

  // Find the word of E(i, i), which starts row i of the upper triangle
  function automatic logic [5:0] offset(input logic [3:0] index);
    case (index)
      4'd0: return 6'd0;
      4'd1: return 6'd9;
      4'd2: return 6'd17;
      4'd3: return 6'd24;
      4'd4: return 6'd30;
      4'd5: return 6'd35;
      4'd6: return 6'd39;
      4'd7: return 6'd42;
      default: return 6'd44;
    endcase
  endfunction

  assign term = step - 4'd1;
  assign back_term = 4'd9 - step;

  always_comb begin
    slot = 1'b0;
    read_enable = 1'b0;
    read_addr = '0;
    x_select = X_MEMORY;
    y_select = Y_ONE;
    read_index = '0;
    shift_select = S_31;
    subtract = 1'b0;
    last = 1'b1;
    dest = '0;
    write_addr = '0;
    write_index = '0;
    capture = 1'b0;
    diagonal = 1'b0;
    wait_value = 1'b0;
    wait_memory = 1'b0;
    wait_coef = 1'b0;
    wait_recip = 1'b0;
    finish = 1'b0;
    state_next = state;
    column_next = column;
    row_next = row;
    step_next = step + 4'd1;

    case (state)
      IDLE: begin
        step_next = '0;
        if (start) begin
          state_next = PRE;
        end
      end

      // Sum the identity cost before E(8, 8) is overwritten
      PRE: begin
        slot = 1'b1;
        case (step)
          4'd0: begin
            x_select = X_LAMBDA;
            y_select = Y_RATE_ID;
            dest[D_RATE] = 1'b1;
          end
          4'd1: begin
            read_enable = 1'b1;
            read_addr = 6'd44;
            x_select = X_NORMAL;
            y_select = Y_ID_DIAGONAL;
            last = 1'b0;
          end
          default: begin
            read_enable = 1'b1;
            read_addr = CROSS_BASE + 6'd8;
            x_select = X_NORMAL;
            y_select = Y_ID_CROSS;
            subtract = 1'b1;
            dest[D_COST_ID] = 1'b1;
          end
        endcase
        if (step == 4'd2) begin
          state_next = WPIVOT;
          column_next = '0;
          step_next = '0;
        end
      end

      // Form v(k) = l(j, k) d(k)
      VCOL: begin
        slot = 1'b1;
        read_enable = 1'b1;
        read_addr = offset(step);
        y_select = Y_ROW;
        read_index = step;
        dest[D_VALUE] = 1'b1;
        write_index = step;
        wait_value = step == column - 4'd1;
        if (step == column - 4'd1) begin
          state_next = WPIVOT;
          step_next = '0;
        end
      end

      // Sum the pivot w(j) from the row of l held in registers
      WPIVOT: begin
        slot = 1'b1;
        write_addr = offset(column);
        if (step == '0) begin
          read_enable = 1'b1;
          read_addr = offset(column);
          x_select = X_NORMAL;
          last = column == '0;
          diagonal = 1'b1;
          wait_value = column != '0;
        end else begin
          x_select = X_ROW;
          y_select = Y_VALUE;
          read_index = term;
          subtract = 1'b1;
          last = step == column;
        end
        dest[D_MEMORY] = last;
        dest[D_PIVOT] = last;
        if (step == column) begin
          step_next = '0;
          if (column == 4'd8) begin
            state_next = MSTORE;
          end else begin
            state_next = WROW;
            row_next = column + 4'd1;
          end
        end
      end

      // Sum w(i) below the pivot and take the next row of l on the way
      WROW: begin
        slot = 1'b1;
        read_enable = 1'b1;
        write_addr = offset(column) + 6'(row) - 6'(column);
        if (step == '0) begin
          read_addr = offset(column) + 6'(row) - 6'(column);
          x_select = X_NORMAL;
          last = column == '0;
        end else begin
          read_addr = offset(term) + 6'(row) - 6'(term);
          y_select = Y_VALUE;
          read_index = term;
          subtract = 1'b1;
          last = step == column;
          capture = row == column + 4'd1;
        end
        dest[D_MEMORY] = last;
        if (step == column) begin
          step_next = '0;
          if (row == 4'd8) begin
            state_next = MSTORE;
          end else begin
            row_next = row + 4'd1;
          end
        end
      end

      // Store m(j) and n(j), or stop on a failed pivot
      MSTORE: begin
        if (pivot_fail) begin
          state_next = DRAIN;
        end else begin
          slot = 1'b1;
          x_select = X_ONE;
          y_select = Y_RECIP;
          dest[D_MEMORY] = 1'b1;
          write_addr = RECIP_BASE + 6'(column);
          wait_memory = 1'b1;
          wait_recip = 1'b1;
          step_next = '0;
          if (column == 4'd8) begin
            state_next = FORWARD;
            row_next = '0;
          end else begin
            state_next = LCOL;
            row_next = column + 4'd1;
          end
        end
      end

      // Scale w(i) by the reciprocal into column j of l
      LCOL: begin
        slot = 1'b1;
        read_enable = 1'b1;
        read_addr = offset(column) + 6'(row) - 6'(column);
        y_select = Y_RECIP;
        shift_select = S_PIVOT;
        dest[D_MEMORY] = 1'b1;
        dest[D_ROW] = row == column + 4'd1;
        write_addr = offset(column) + 6'(row) - 6'(column);
        write_index = column;
        step_next = '0;
        if (row == 4'd8) begin
          state_next = VCOL;
          column_next = column + 4'd1;
        end else begin
          row_next = row + 4'd1;
        end
      end

      // Substitute forward for z(i), with u(i - 1) after its last product
      FORWARD: begin
        slot = 1'b1;
        read_enable = 1'b1;
        write_index = row;
        if (step == '0) begin
          read_addr = CROSS_BASE + 6'(row);
          x_select = X_NORMAL;
          last = row == '0;
          dest[D_VALUE] = last;
        end else if (step <= row) begin
          read_addr = offset(term) + 6'(row) - 6'(term);
          y_select = Y_VALUE;
          read_index = term;
          subtract = 1'b1;
          last = step == row;
          dest[D_VALUE] = last;
          wait_value = step == row;
        end else begin
          read_addr = RECIP_BASE + 6'(row) - 6'd1;
          y_select = Y_VALUE;
          read_index = row - 4'd1;
          shift_select = S_STORED;
          dest[D_MEMORY] = 1'b1;
          write_addr = RECIP_BASE + 6'(row) - 6'd1;
        end
        if ((row == '0) || (step == row + 4'd1)) begin
          step_next = '0;
          if (row == 4'd8) begin
            state_next = SCALE;
          end else begin
            row_next = row + 4'd1;
          end
        end
      end

      // Scale u(8) = z(8) m(8)
      SCALE: begin
        slot = 1'b1;
        read_enable = 1'b1;
        read_addr = RECIP_BASE + 6'd8;
        y_select = Y_VALUE;
        read_index = 4'd8;
        shift_select = S_STORED;
        dest[D_MEMORY] = 1'b1;
        write_addr = RECIP_BASE + 6'd8;
        wait_value = 1'b1;
        state_next = BACKWARD;
        row_next = 4'd8;
        step_next = '0;
      end

      // Substitute backward for x(i), taking k from 8 down
      BACKWARD: begin
        slot = 1'b1;
        read_enable = 1'b1;
        write_index = row;
        if (step == '0) begin
          read_addr = RECIP_BASE + 6'(row);
          last = row == 4'd8;
          dest[D_VALUE] = last;
          wait_memory = row == 4'd8;
        end else begin
          read_addr = offset(row) + 6'(back_term) - 6'(row);
          y_select = Y_VALUE;
          read_index = back_term;
          subtract = 1'b1;
          last = back_term == row + 4'd1;
          dest[D_VALUE] = last;
          dest[D_COEF] = last;
          wait_value = last;
        end
        if (last) begin
          step_next = '0;
          if (row == '0) begin
            state_next = FACTOR;
            row_next = 4'd8;
          end else begin
            row_next = row - 4'd1;
          end
        end
      end

      // Form the cost factors f(k) from the rounded coefficients
      // The coefficient operand is c(i) << 8, so the shift of 15 gives the
      // rounding of l(i, k) c(i) by 7.
      FACTOR: begin
        slot = 1'b1;
        shift_select = S_15;
        y_select = Y_COEF;
        write_index = row;
        if (step == '0) begin
          x_select = X_ONE;
          read_index = row;
          last = row == 4'd8;
          wait_memory = row == 4'd8;
          wait_coef = row == 4'd8;
        end else begin
          read_enable = 1'b1;
          read_addr = offset(row) + 6'(step);
          read_index = row + step;
          last = step == 4'd8 - row;
        end
        dest[D_VALUE] = last;
        if (last) begin
          step_next = '0;
          if (row == '0) begin
            state_next = SQUARE;
            row_next = 4'd8;
          end else begin
            row_next = row - 4'd1;
          end
        end
      end

      // Square g(k) = f(k)^2
      SQUARE: begin
        slot = 1'b1;
        x_select = X_VALUE;
        y_select = Y_VALUE;
        read_index = row;
        shift_select = S_32;
        dest[D_VALUE] = 1'b1;
        write_index = row;
        wait_value = row == '0;
        if (row == '0) begin
          state_next = RATE;
        end else begin
          row_next = row - 4'd1;
        end
      end

      // Form the rate term lambda R(c)
      RATE: begin
        slot = 1'b1;
        x_select = X_LAMBDA;
        y_select = Y_RATE;
        dest[D_RATE] = 1'b1;
        state_next = CROSS;
        row_next = '0;
      end

      // Open the cost sum with -128 c(k) Ay(k)
      CROSS: begin
        slot = 1'b1;
        read_enable = 1'b1;
        read_addr = CROSS_BASE + 6'(row);
        x_select = X_NORMAL;
        y_select = Y_COEF_CROSS;
        read_index = row;
        subtract = 1'b1;
        last = 1'b0;
        if (row == 4'd8) begin
          state_next = QUAD;
          row_next = '0;
        end else begin
          row_next = row + 4'd1;
        end
      end

      // Close it with d(k) g(k)
      QUAD: begin
        slot = 1'b1;
        read_enable = 1'b1;
        read_addr = offset(row);
        y_select = Y_VALUE;
        read_index = row;
        last = row == 4'd8;
        dest[D_COST] = last;
        if (row == 4'd8) begin
          state_next = DRAIN;
        end else begin
          row_next = row + 4'd1;
        end
      end

      default: begin
        if (!hold_memory && !coef_busy && !cost_busy) begin
          finish = 1'b1;
          state_next = IDLE;
        end
      end
    endcase
  end

  assign hold = (wait_value && hold_value) || (wait_memory && hold_memory) || (wait_coef && coef_busy) || (wait_recip && !recip_ready);
  assign issue = slot && !hold;
  assign recip_taken = issue && wait_recip;

  // Advance on every issued slot and on every control step
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      column <= '0;
      row <= '0;
      step <= '0;
    end else if (issue || !slot) begin
      state <= state_next;
      column <= column_next;
      row <= row_next;
      step <= step_next;
    end
  end

endmodule
