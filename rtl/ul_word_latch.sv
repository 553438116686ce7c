// Uplink word latch

module ul_word_latch (
  input  logic                 clk,
  input  logic                 rst,

  // sample entering the corrector
  input  logic                 sample_valid,
  input  logic [1:0]           sample_stream,
  input  logic                 sample_tuser,
  input  logic                 sample_first,

  // carrier word buffers
  input  maloja_pkg::corr_word_t ul_word [2],
  input  logic [1:0]           ul_word_valid,
  output logic [1:0]           ul_word_pop,

  // fields of the word that the sample uses, one cycle later
  output logic                 latched_valid,
  output logic [1:0]           latched_stream,
  output logic                 latched_tuser,
  output logic                 latched_load,
  output logic [15:0]          latched_fraction,
  output logic [7:0]           latched_advance,
  output logic [8:0]           latched_retard,
  output logic [31:0]          latched_frequency,
  output logic [31:0]          latched_rate,

  output logic [1:0]           ev_ul_late,
  output logic                 ev_adv_range
);

  import maloja_pkg::*;

  // clamp the integer advance
  function automatic logic [7:0] whole_advance(input logic [31:0] advance);
    logic signed [15:0] whole;
    whole = advance[31:16];
    if (whole > 16'sd64) begin
      return 8'sd64;
    end else if (whole < -16'sd64) begin
      return -8'sd64;
    end else begin
      return whole[7:0];
    end
  endfunction

  function automatic logic out_of_range(input logic [31:0] advance);
    logic signed [15:0] whole;
    whole = advance[31:16];
    return whole > 16'sd64 || whole < -16'sd64;
  endfunction

  // carrier state
  corr_word_t word [2];
  logic [7:0] advance [2];
  logic [8:0] retard [2];
  logic       range_error [2];
  logic       fresh [2];
  logic [1:0] used [2];

  // prepare both waiting words
  logic [7:0] head_advance [2];
  logic [8:0] head_retard [2];
  logic       head_range_error [2];

  // The retard is -D, the old integer advance less the new one.
  for (genvar c = 0; c < 2; c++) begin : g_head
    corr_word_t head;

    assign head                = ul_word[c];
    assign head_advance[c]     = whole_advance(head.advance);
    assign head_retard[c]      = 9'($signed(advance[c])) - 9'($signed(head_advance[c]));
    assign head_range_error[c] = out_of_range(head.advance);
  end

  // decide the take at a slot start
  logic       carrier;
  logic       polarization;
  logic       slot_start;
  logic       take;
  logic       taken;
  logic       missed;

  assign carrier      = sample_stream[1];
  assign polarization = sample_stream[0];
  assign slot_start   = sample_valid && sample_tuser && sample_first;
  assign take         = slot_start && used[carrier][polarization];
  assign taken        = take && ul_word_valid[carrier];
  assign missed       = take && !ul_word_valid[carrier];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        word[c]        <= '0;
        advance[c]     <= '0;
        retard[c]      <= '0;
        range_error[c] <= 1'b0;
        fresh[c]       <= 1'b0;
        used[c]        <= 2'b11;
      end
    end else if (slot_start) begin
      if (taken) begin
        word[carrier]        <= ul_word[carrier];
        advance[carrier]     <= head_advance[carrier];
        retard[carrier]      <= head_retard[carrier];
        range_error[carrier] <= head_range_error[carrier];
      end
      if (take) begin
        fresh[carrier] <= taken;
      end
      used[carrier] <= (take ? 2'b00 : used[carrier]) | (2'b01 << polarization);
    end
  end

  // select the fields for the sample
  corr_word_t selected_word;
  logic [7:0] selected_advance;
  logic [8:0] selected_retard;
  logic       selected_range_error;
  logic       selected_fresh;

  assign selected_word        = taken ? ul_word[carrier] : word[carrier];
  assign selected_advance     = taken ? head_advance[carrier] : advance[carrier];
  assign selected_retard      = taken ? head_retard[carrier] : retard[carrier];
  assign selected_range_error = taken ? head_range_error[carrier] : range_error[carrier];
  assign selected_fresh       = take ? taken : fresh[carrier];

  always_ff @(posedge clk) begin
    if (rst) begin
      latched_valid <= 1'b0;
    end else begin
      latched_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    latched_stream    <= sample_stream;
    latched_tuser     <= sample_tuser;
    latched_load      <= slot_start && selected_fresh;
    latched_fraction  <= selected_word.advance[15:0];
    latched_advance   <= selected_advance;
    latched_retard    <= selected_retard;
    latched_frequency <= selected_word.frequency;
    latched_rate      <= selected_word.rate;
  end

  // pop in the take cycle
  // A registered pop would come one cycle late and clear a word pushed in the take cycle.
  assign ul_word_pop = taken ? (2'b01 << carrier) : 2'b00;

  // flag the status events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ul_late   <= 2'b00;
      ev_adv_range <= 1'b0;
    end else begin
      ev_ul_late   <= missed ? (2'b01 << carrier) : 2'b00;
      ev_adv_range <= sample_valid && sample_first && selected_range_error;
    end
  end

endmodule
