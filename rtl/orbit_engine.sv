// Orbit propagator engine

module orbit_engine
  import maloja_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  config_t     settings,
  input  logic        loops_held,
  input  corr_word_t  manual_words [4],
  input  logic [15:0] resid_t [2],
  input  logic [15:0] resid_f [2],
  input  logic [1:0]  resid_fresh,
  input  logic        fix_new,
  input  logic [31:0] fix_words [4],
  output logic        fix_take,
  output logic        eph_read,
  output logic [3:0]  eph_word,
  input  logic [63:0] eph_data,
  output logic        busy,
  output logic        done,
  output corr_word_t  words [4],
  output corr_word_t  computed_words [4],
  output logic [43:0] adv_report,
  output logic [31:0] range_rate,
  output logic [31:0] gnss_fix [4]
);

  // micro-operations
  typedef enum logic [4:0] {
    OP_FIX,
    OP_TIME,
    OP_LOOP,
    OP_READ,
    OP_TAU,
    OP_TAU3,
    OP_CLEAR,
    OP_LOAD_HORNER,
    OP_LOAD_ACC,
    OP_MUL,
    OP_STORE,
    OP_NEXT_AXIS,
    OP_SQRT,
    OP_DIV,
    OP_NEXT_WORD,
    OP_NEXT_EVAL,
    OP_ADVANCE,
    OP_FREQUENCY,
    OP_FINISH
  } op_t;

  // multiplier A operands, in 32-bit chunks with a 34-bit top chunk
  localparam logic [2:0] A_HORNER = 3'd0;
  localparam logic [2:0] A_RS = 3'd1;
  localparam logic [2:0] A_DOT = 3'd2;
  localparam logic [2:0] A_ROOT = 3'd3;
  localparam logic [2:0] A_RD = 3'd4;
  localparam logic [2:0] A_FREQ_CHANGE = 3'd5;

  // multiplier B operands, in 16-bit chunks with a 17-bit top chunk
  localparam logic [2:0] B_TAU = 3'd0;
  localparam logic [2:0] B_TAU3 = 3'd1;
  localparam logic [2:0] B_RS = 3'd2;
  localparam logic [2:0] B_VS = 3'd3;
  localparam logic [2:0] B_INV = 3'd4;
  localparam logic [2:0] B_KTA = 3'd5;
  localparam logic [2:0] B_KF = 3'd6;
  localparam logic [2:0] B_KRATE = 3'd7;

  // store targets
  localparam logic [3:0] ST_HORNER = 4'd0;
  localparam logic [3:0] ST_HORNER_TWICE = 4'd1;
  localparam logic [3:0] ST_RS = 4'd2;
  localparam logic [3:0] ST_VS = 4'd3;
  localparam logic [3:0] ST_S = 4'd4;
  localparam logic [3:0] ST_DOT = 4'd5;
  localparam logic [3:0] ST_RD = 4'd6;
  localparam logic [3:0] ST_TA = 4'd7;
  localparam logic [3:0] ST_FREQ = 4'd8;
  localparam logic [3:0] ST_RATE = 4'd9;

  // evaluation that an instruction runs in
  localparam logic [1:0] ALWAYS = 2'd0;
  localparam logic [1:0] FIRST = 2'd1;
  localparam logic [1:0] SECOND = 2'd2;

  // branch targets
  localparam logic [5:0] PC_EVAL = 6'd10;
  localparam logic [5:0] PC_AXIS = 6'd14;
  localparam logic [5:0] PC_WORD = 6'd46;

  localparam logic [20:0] TA_SCALE = 21'd1719176;

  typedef struct packed {
    op_t        op;
    logic [3:0] arg;
    logic [2:0] a_source;
    logic [1:0] a_last;
    logic [2:0] b_source;
    logic [1:0] b_last;
    logic       clear;
    logic [1:0] when;
  } instruction_t;

  function automatic instruction_t step(op_t op, logic [3:0] arg, logic [1:0] when);
    instruction_t result;
    result = '0;
    result.op = op;
    result.arg = arg;
    result.when = when;
    return result;
  endfunction

  function automatic instruction_t multiply(logic [2:0] a_source, logic [1:0] a_chunks,
                                            logic [2:0] b_source, logic [1:0] b_chunks,
                                            logic clear, logic [1:0] when);
    instruction_t result;
    result = '0;
    result.op = OP_MUL;
    result.a_source = a_source;
    result.a_last = a_chunks - 2'd1;
    result.b_source = b_source;
    result.b_last = b_chunks - 2'd1;
    result.clear = clear;
    result.when = when;
    return result;
  endfunction

  // microprogram
  function automatic instruction_t microcode(logic [5:0] address);
    case (address)
      // take the fix, then update the loops
      6'd0:  return step(OP_FIX, 4'd0, ALWAYS);
      6'd1:  return step(OP_TIME, 4'd0, ALWAYS);
      6'd2:  return step(OP_LOOP, 4'd0, ALWAYS);
      6'd3:  return step(OP_LOOP, 4'd1, ALWAYS);
      6'd4:  return step(OP_LOOP, 4'd2, ALWAYS);
      6'd5:  return step(OP_LOOP, 4'd3, ALWAYS);
      6'd6:  return step(OP_LOOP, 4'd4, ALWAYS);
      6'd7:  return step(OP_LOOP, 4'd5, ALWAYS);
      6'd8:  return step(OP_LOOP, 4'd6, ALWAYS);
      6'd9:  return step(OP_LOOP, 4'd7, ALWAYS);

      // form tau from the epoch
      6'd10: return step(OP_READ, 4'd12, ALWAYS);
      6'd11: return step(OP_TAU, 4'd0, ALWAYS);
      6'd12: return step(OP_TAU3, 4'd0, ALWAYS);
      6'd13: return step(OP_CLEAR, 4'd0, ALWAYS);

      // evaluate the position of one axis
      // Each coefficient is read ahead of its multiply, and the macro output holds it for the store.
      6'd14: return step(OP_READ, 4'd9, ALWAYS);
      6'd15: return step(OP_LOAD_HORNER, 4'd0, ALWAYS);
      6'd16: return step(OP_READ, 4'd6, ALWAYS);
      6'd17: return multiply(A_HORNER, 2'd2, B_TAU, 2'd2, 1'b1, ALWAYS);
      6'd18: return step(OP_STORE, ST_HORNER, ALWAYS);
      6'd19: return step(OP_READ, 4'd3, ALWAYS);
      6'd20: return multiply(A_HORNER, 2'd2, B_TAU, 2'd2, 1'b1, ALWAYS);
      6'd21: return step(OP_STORE, ST_HORNER, ALWAYS);
      6'd22: return step(OP_READ, 4'd0, ALWAYS);
      6'd23: return multiply(A_HORNER, 2'd2, B_TAU, 2'd2, 1'b1, ALWAYS);
      6'd24: return step(OP_STORE, ST_RS, ALWAYS);

      // evaluate the velocity
      6'd25: return step(OP_READ, 4'd9, ALWAYS);
      6'd26: return step(OP_LOAD_HORNER, 4'd0, ALWAYS);
      6'd27: return step(OP_READ, 4'd6, ALWAYS);
      6'd28: return multiply(A_HORNER, 2'd2, B_TAU3, 2'd3, 1'b1, ALWAYS);
      6'd29: return step(OP_STORE, ST_HORNER_TWICE, ALWAYS);
      6'd30: return step(OP_READ, 4'd3, ALWAYS);
      6'd31: return multiply(A_HORNER, 2'd2, B_TAU, 2'd2, 1'b1, ALWAYS);
      6'd32: return step(OP_STORE, ST_VS, ALWAYS);

      // add to the square and dot sums
      6'd33: return step(OP_LOAD_ACC, 4'd0, ALWAYS);
      6'd34: return multiply(A_RS, 2'd2, B_RS, 2'd3, 1'b0, ALWAYS);
      6'd35: return step(OP_STORE, ST_S, ALWAYS);
      6'd36: return step(OP_LOAD_ACC, 4'd1, ALWAYS);
      6'd37: return multiply(A_RS, 2'd2, B_VS, 2'd3, 1'b0, ALWAYS);
      6'd38: return step(OP_STORE, ST_DOT, ALWAYS);
      6'd39: return step(OP_NEXT_AXIS, 4'd0, ALWAYS);

      // form range, inverse, range rate and advance
      6'd40: return step(OP_SQRT, 4'd0, ALWAYS);
      6'd41: return step(OP_DIV, 4'd0, ALWAYS);
      6'd42: return multiply(A_DOT, 2'd3, B_INV, 2'd3, 1'b1, ALWAYS);
      6'd43: return step(OP_STORE, ST_RD, ALWAYS);
      6'd44: return multiply(A_ROOT, 2'd2, B_KTA, 2'd2, 1'b1, FIRST);
      6'd45: return step(OP_STORE, ST_TA, FIRST);

      // scale each word frequency, and the rate after the second pass
      6'd46: return multiply(A_RD, 2'd2, B_KF, 2'd2, 1'b1, ALWAYS);
      6'd47: return step(OP_STORE, ST_FREQ, ALWAYS);
      6'd48: return multiply(A_FREQ_CHANGE, 2'd1, B_KRATE, 2'd2, 1'b1, SECOND);
      6'd49: return step(OP_STORE, ST_RATE, SECOND);
      6'd50: return step(OP_NEXT_WORD, 4'd0, ALWAYS);
      6'd51: return step(OP_NEXT_EVAL, 4'd0, ALWAYS);

      // assemble the words
      6'd52: return step(OP_ADVANCE, 4'd0, ALWAYS);
      6'd53: return step(OP_ADVANCE, 4'd1, ALWAYS);
      6'd54: return step(OP_ADVANCE, 4'd2, ALWAYS);
      6'd55: return step(OP_FREQUENCY, 4'd0, ALWAYS);
      6'd56: return step(OP_FREQUENCY, 4'd1, ALWAYS);
      6'd57: return step(OP_FREQUENCY, 4'd2, ALWAYS);
      6'd58: return step(OP_FREQUENCY, 4'd3, ALWAYS);
      default: return step(OP_FINISH, 4'd0, ALWAYS);
    endcase
  endfunction

  function automatic logic [31:0] saturate(logic signed [95:0] value);
    if (value[95:31] == {65{value[95]}})
      return value[31:0];
    else
      return value[95] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  // sequencer state
  logic [5:0]   pc;
  logic         running;
  logic         second;
  logic [1:0]   axis;
  logic [1:0]   word;
  logic [1:0]   a_index;
  logic [1:0]   b_index;
  logic [5:0]   iteration;

  // datapath registers
  logic [47:0]         t_next;
  logic signed [31:0]  receiver [3];
  logic [31:0]         fix_time;
  logic signed [31:0]  tau;
  logic signed [33:0]  tau3;
  logic signed [65:0]  horner;
  logic signed [47:0]  rs;
  logic signed [46:0]  vs;
  logic [95:0]         square_sum;
  logic signed [95:0]  dot;
  logic [47:0]         root;
  logic [48:0]         inverse;
  logic [50:0]         remainder;
  logic signed [63:0]  rd;
  logic [58:0]         ta;
  logic signed [31:0]  freq [4];
  logic signed [31:0]  rate [4];
  logic signed [32:0]  freq_change;
  logic signed [31:0]  advance_dl;
  logic signed [31:0]  advance_ul [2];
  logic signed [31:0]  integral_t [2];
  logic signed [31:0]  integral_f [2];
  logic signed [31:0]  trim_t [2];
  logic signed [31:0]  trim_f [2];

  instruction_t instruction;
  logic         enabled;
  logic         stall;
  logic         execute;
  logic         mac_busy;
  logic signed [111:0] acc;

  assign instruction = microcode(pc);

  // decide whether the instruction runs this cycle
  always_comb begin
    case (instruction.when)
      FIRST:   enabled = !second;
      SECOND:  enabled = second;
      default: enabled = 1'b1;
    endcase
    stall   = (instruction.op == OP_STORE || instruction.op == OP_LOAD_ACC) && mac_busy;
    execute = running && enabled && !stall;
  end

  // step the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      pc      <= '0;
      running <= 1'b0;
      second  <= 1'b0;
      axis    <= '0;
      word    <= '0;
      a_index <= '0;
      b_index <= '0;
      iteration    <= '0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        pc      <= '0;
      end else if (running && !enabled) begin
        pc <= pc + 6'd1;
      end else if (execute) begin
        pc <= pc + 6'd1;
        case (instruction.op)
          OP_FIX: begin
            second <= 1'b0;
          end
          OP_TIME: begin
            if (settings.manual) begin
              running <= 1'b0;
              done    <= 1'b1;
            end
          end
          OP_CLEAR: begin
            axis <= '0;
            word <= '0;
          end
          OP_MUL: begin
            if (b_index != instruction.b_last) begin
              b_index <= b_index + 2'd1;
              pc      <= pc;
            end else if (a_index != instruction.a_last) begin
              b_index <= '0;
              a_index <= a_index + 2'd1;
              pc      <= pc;
            end else begin
              a_index <= '0;
              b_index <= '0;
            end
          end
          OP_NEXT_AXIS: begin
            if (axis != 2'd2) begin
              axis <= axis + 2'd1;
              pc   <= PC_AXIS;
            end
          end
          OP_SQRT: begin
            if (iteration != 6'd47) begin
              iteration <= iteration + 6'd1;
              pc   <= pc;
            end else begin
              iteration <= '0;
            end
          end
          OP_DIV: begin
            if (iteration != 6'd48) begin
              iteration <= iteration + 6'd1;
              pc   <= pc;
            end else begin
              iteration <= '0;
            end
          end
          OP_NEXT_WORD: begin
            if (word != 2'd3) begin
              word <= word + 2'd1;
              pc   <= PC_WORD;
            end
          end
          OP_NEXT_EVAL: begin
            if (!second) begin
              second <= 1'b1;
              pc     <= PC_EVAL;
            end
          end
          OP_FINISH: begin
            running <= 1'b0;
            done    <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  assign busy = running;

  // read ephemeris words
  assign eph_read = execute && instruction.op == OP_READ;
  assign eph_word = instruction.arg + (instruction.arg == 4'd12 ? 4'd0 : {2'b00, axis});

  // select the operand chunks
  logic signed [97:0] a_value;
  logic signed [64:0] b_value;
  logic signed [33:0] a_chunk;
  logic signed [16:0] b_chunk;
  logic signed [31:0] k_f_word;

  always_comb begin
    case (word)
      2'd0:    k_f_word = settings.k_f_ul_a;
      2'd1:    k_f_word = settings.k_f_ul_b;
      2'd2:    k_f_word = settings.k_f_dl_a;
      default: k_f_word = settings.k_f_dl_b;
    endcase

    case (instruction.a_source)
      A_HORNER: a_value = horner;
      A_RS:     a_value = rs;
      A_DOT:    a_value = dot;
      A_ROOT:   a_value = {50'd0, root};
      A_RD:     a_value = rd;
      default:  a_value = freq_change;
    endcase

    case (instruction.b_source)
      B_TAU:   b_value = tau;
      B_TAU3:  b_value = tau3;
      B_RS:    b_value = rs;
      B_VS:    b_value = vs;
      B_INV:   b_value = {16'd0, inverse};
      B_KTA:   b_value = {44'd0, TA_SCALE};
      B_KF:    b_value = k_f_word;
      default: b_value = $signed(settings.k_rate);
    endcase

    a_chunk = a_value[{a_index, 5'b00000} +: 34];
    if (a_index != instruction.a_last)
      a_chunk[33:32] = 2'b00;
    b_chunk = b_value[{b_index, 4'b0000} +: 17];
    if (b_index != instruction.b_last)
      b_chunk[16] = 1'b0;
  end

  // load the accumulator
  logic                mac_load;
  logic signed [111:0] mac_load_value;

  always_comb begin
    mac_load = execute && instruction.op == OP_LOAD_ACC;
    if (instruction.arg[0])
      mac_load_value = dot;
    else
      mac_load_value = {16'd0, square_sum};
  end

  orbit_mac u_mac (
    .clk        (clk),
    .rst        (rst),
    .issue      (execute && instruction.op == OP_MUL),
    .clear      (instruction.clear && a_index == 2'd0 && b_index == 2'd0),
    .a_chunk    (a_chunk),
    .b_chunk    (b_chunk),
    .position   ({a_index, 1'b0} + {1'b0, b_index}),
    .load       (mac_load),
    .load_value (mac_load_value),
    .busy       (mac_busy),
    .acc        (acc)
  );

  // Horner sums and word advances share one adder
  logic               advancing;
  logic signed [31:0] advance_trim;
  logic signed [63:0] sum_base;
  logic signed [64:0] sum_addend;
  logic signed [53:0] sum_subtrahend;
  logic signed [67:0] horner_sum;

  always_comb begin
    advancing      = instruction.op == OP_ADVANCE;
    advance_trim   = instruction.arg[1:0] == 2'd0 ? 32'sd0 : trim_t[instruction.arg[1]];
    sum_base       = advancing ? ta : acc[79:16];
    sum_addend     = $signed(eph_data);
    sum_subtrahend = '0;
    if (advancing) begin
      sum_addend     = advance_trim;
      sum_subtrahend = 54'($signed(settings.base_advance)) <<< 16;
    end else if (instruction.arg == ST_HORNER_TWICE) begin
      sum_addend = sum_addend <<< 1;
    end else if (instruction.arg == ST_RS) begin
      sum_subtrahend = 54'(receiver[axis]) <<< 22;
    end
    horner_sum = 68'(sum_base) + 68'(sum_addend) - 68'(sum_subtrahend);
  end

  // advance the evaluation time
  logic [47:0] time_later;

  assign time_later = t_next + settings.slot_time;

  // square root and reciprocal share one subtractor
  logic        first_iteration;
  logic [50:0] remainder_in;
  logic [47:0] root_in;
  logic [48:0] inverse_in;
  logic [50:0] remainder_shift;
  logic [49:0] divisor;
  logic [51:0] trial;
  logic        take;

  always_comb begin
    first_iteration = iteration == 6'd0;
    remainder_in    = first_iteration ? '0 : remainder;
    root_in         = first_iteration ? '0 : root;
    inverse_in      = first_iteration ? '0 : inverse;
    if (instruction.op == OP_SQRT) begin
      remainder_shift = {remainder_in[48:0], square_sum[95:94]};
      divisor         = {root_in, 2'b01};
    end else begin
      remainder_shift = {remainder_in[49:0], first_iteration};
      divisor         = {2'b00, root};
    end
    trial = {1'b0, remainder_shift} - {2'b00, divisor};

    // R = 0 gives all ones after a leading zero, which is 2^48 - 1
    take = !trial[51] && !(instruction.op == OP_DIV && first_iteration && root == '0);
  end

  // capture the residuals
  // The residuals come from clk_core flops and have one clk_core period to reach a clk_div4 flop, so
  // they are copied before the loop arithmetic. They change with the start toggle, so the copy is
  // settled three cycles before the first OP_LOOP.
  logic signed [15:0] error_t [2];
  logic signed [15:0] error_f [2];
  logic [1:0]         error_fresh;

  always_ff @(posedge clk) begin
    if (rst)
      error_fresh <= '0;
    else
      error_fresh <= resid_fresh;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      error_t[n] <= resid_t[n];
      error_f[n] <= resid_f[n];
    end
  end

  // update one loop term
  logic               loop_carrier;
  logic               loop_frequency;
  logic               loop_proportional;
  logic signed [15:0] loop_error;
  logic [4:0]         loop_shift;
  logic signed [31:0] loop_integrator;
  logic signed [47:0] loop_shifted;
  logic signed [31:0] loop_scaled;
  logic signed [32:0] loop_difference;
  logic signed [31:0] loop_value;

  always_comb begin
    loop_carrier      = instruction.arg[2];
    loop_frequency    = instruction.arg[1];
    loop_proportional = instruction.arg[0];
    loop_error        = loop_frequency ? error_f[loop_carrier] : error_t[loop_carrier];
    case ({loop_frequency, loop_proportional})
      2'b00:   loop_shift = settings.ki_t;
      2'b01:   loop_shift = settings.kp_t;
      2'b10:   loop_shift = settings.ki_f;
      default: loop_shift = settings.kp_f;
    endcase
    loop_integrator = loop_frequency ? integral_f[loop_carrier] : integral_t[loop_carrier];
    loop_shifted    = 48'(loop_error) <<< loop_shift;
    loop_scaled     = saturate(loop_shifted);
    loop_difference = 33'(loop_integrator) - 33'(loop_scaled);
    loop_value      = saturate(loop_difference);
    if (!settings.loops)
      loop_value = '0;
  end

  // trim the word frequency
  logic signed [31:0] frequency;
  logic signed [32:0] frequency_sum;

  assign frequency     = saturate($signed(acc[111:24]));
  assign frequency_sum = 33'(freq[instruction.arg[1:0]]) + 33'(trim_f[instruction.arg[0]]);

  // run the datapath
  always_ff @(posedge clk) begin
    if (execute) begin
      case (instruction.op)
        OP_TAU: begin
          tau <= (second ? time_later[47:16] : t_next[47:16]) - eph_data[31:0];
        end
        OP_TAU3: begin
          tau3 <= 34'(tau) + (34'(tau) <<< 1);
        end
        OP_CLEAR: begin
          square_sum <= '0;
          dot        <= '0;
        end
        OP_LOAD_HORNER: begin
          horner <= $signed(eph_data);
        end
        OP_STORE: begin
          case (instruction.arg)
            ST_HORNER, ST_HORNER_TWICE: horner <= horner_sum[65:0];
            ST_RS:   rs <= horner_sum[65:18];
            ST_VS:   vs <= horner_sum[64:18];
            ST_S:    square_sum <= acc[95:0];
            ST_DOT:  dot <= acc[95:0];
            ST_RD:   rd <= acc[111:48];
            ST_FREQ: begin
              if (second)
                freq_change <= 33'(frequency) - 33'(freq[word]);
            end
            default: ;
          endcase
        end
        OP_SQRT: begin
          remainder  <= take ? trial[50:0] : remainder_shift;
          root       <= {root_in[46:0], take};
          square_sum <= square_sum << 2;
        end
        OP_DIV: begin
          remainder <= take ? trial[50:0] : remainder_shift;
          inverse   <= {inverse_in[47:0], take};
        end
        default: ;
      endcase
    end
  end

  // assemble the word fields
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_dl <= '0;
      for (int n = 0; n < 2; n++)
        advance_ul[n] <= '0;
      for (int n = 0; n < 4; n++) begin
        freq[n] <= '0;
        rate[n] <= '0;
      end
    end else if (execute) begin
      case (instruction.op)
        OP_STORE: begin
          if (instruction.arg == ST_FREQ && !second)
            freq[word] <= frequency;
          if (instruction.arg == ST_RATE)
            rate[word] <= saturate($signed(acc[111:16]));
        end
        OP_ADVANCE: begin
          if (instruction.arg[1:0] == 2'd0)
            advance_dl <= saturate(horner_sum);
          else
            advance_ul[instruction.arg[1]] <= saturate(horner_sum);
        end
        OP_FREQUENCY: begin
          freq[instruction.arg[1:0]] <= saturate(frequency_sum);
        end
        default: ;
      endcase
    end
  end

  // keep state across slots
  assign fix_take = execute && instruction.op == OP_FIX && fix_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_next      <= '0;
      fix_time    <= '0;
      ta          <= '0;
      range_rate  <= '0;
      for (int n = 0; n < 3; n++)
        receiver[n] <= '0;
      for (int n = 0; n < 2; n++) begin
        integral_t[n] <= '0;
        integral_f[n] <= '0;
        trim_t[n]     <= '0;
        trim_f[n]     <= '0;
      end
      for (int n = 0; n < 4; n++)
        words[n] <= '0;
    end else if (execute) begin
      case (instruction.op)
        OP_FIX: begin
          if (fix_new) begin
            receiver[0] <= fix_words[0];
            receiver[1] <= fix_words[1];
            receiver[2] <= fix_words[2];
            fix_time    <= fix_words[3];
            t_next      <= {fix_words[3], 16'd0};
          end
        end
        OP_TIME: begin
          if (settings.manual) begin
            t_next <= time_later;
            for (int n = 0; n < 4; n++)
              words[n] <= manual_words[n];
          end
        end
        OP_LOOP: begin
          if (!settings.loops || (error_fresh[loop_carrier] && !loops_held))
            case (instruction.arg[1:0])
              2'd0:    integral_t[loop_carrier] <= loop_value;
              2'd1:    trim_t[loop_carrier] <= loop_value;
              2'd2:    integral_f[loop_carrier] <= loop_value;
              default: trim_f[loop_carrier] <= loop_value;
            endcase
        end
        OP_STORE: begin
          if (instruction.arg == ST_TA)
            ta <= acc[68:10];
          if (instruction.arg == ST_RD && !second)
            range_rate <= acc[79:48];
        end
        OP_FINISH: begin
          t_next   <= time_later;
          words[0] <= {advance_ul[0], freq[0], rate[0]};
          words[1] <= {advance_ul[1], freq[1], rate[1]};
          words[2] <= {advance_dl, freq[2], rate[2]};
          words[3] <= {advance_dl, freq[3], rate[3]};
        end
        default: ;
      endcase
    end
  end

  // keep the last computed words
  // The readback changes only when a computation completes, since the working registers above change
  // one step at a time while it runs. The two downlink words share one advance.
  logic signed [31:0] shown_advance_ul [2];
  logic signed [31:0] shown_advance_dl;
  logic signed [31:0] shown_freq [4];
  logic signed [31:0] shown_rate [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      shown_advance_dl <= '0;
      for (int n = 0; n < 2; n++)
        shown_advance_ul[n] <= '0;
      for (int n = 0; n < 4; n++) begin
        shown_freq[n] <= '0;
        shown_rate[n] <= '0;
      end
    end else if (execute && instruction.op == OP_FINISH) begin
      shown_advance_dl <= advance_dl;
      for (int n = 0; n < 2; n++)
        shown_advance_ul[n] <= advance_ul[n];
      for (int n = 0; n < 4; n++) begin
        shown_freq[n] <= freq[n];
        shown_rate[n] <= rate[n];
      end
    end
  end

  assign computed_words[0] = {shown_advance_ul[0], shown_freq[0], shown_rate[0]};
  assign computed_words[1] = {shown_advance_ul[1], shown_freq[1], shown_rate[1]};
  assign computed_words[2] = {shown_advance_dl, shown_freq[2], shown_rate[2]};
  assign computed_words[3] = {shown_advance_dl, shown_freq[3], shown_rate[3]};

  assign adv_report  = ta[43:0];
  assign gnss_fix[0] = receiver[0];
  assign gnss_fix[1] = receiver[1];
  assign gnss_fix[2] = receiver[2];
  assign gnss_fix[3] = fix_time;

endmodule
