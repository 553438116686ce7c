// Configuration port

module config_port
  import maloja_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   en_div2,
  input  logic                   test_mode,
  input  logic                   rst_core,
  input  logic                   rst_port,
  input  logic [31:0]            cfg_data,
  input  logic                   cfg_last,
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  output logic [31:0]            cfg_rsp_data,
  output logic                   cfg_rsp_valid,
  input  logic                   cfg_rsp_ready,
  output config_t                cfg,
  output logic [2*CORR_TAPS-1:0] sync_taps,
  input  logic [STATUS_BITS-1:0] events,
  input  logic [43:0]            adv_report,
  input  logic [31:0]            range_rate,
  input  corr_word_t             computed_words [4],
  input  logic [31:0]            gnss_fix [4],
  input  logic [15:0]            gnss_drops,
  input  logic [15:0]            resid_t [2],
  input  logic [15:0]            resid_f [2],
  input  logic [15:0]            peak_index [4],
  input  logic [15:0]            peak_mag [4],
  output logic                   eph_req_toggle,
  output logic                   eph_write,
  output logic [8:0]             eph_address,
  output logic [63:0]            eph_wdata,
  input  logic                   eph_ack_toggle,
  input  logic [63:0]            eph_rdata
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;
  localparam int MAX_COUNT = 32;

  localparam logic [3:0] STATUS_DONE      = 4'd0;
  localparam logic [3:0] STATUS_CRC       = 4'd1;
  localparam logic [3:0] STATUS_FRAMING   = 4'd2;
  localparam logic [3:0] STATUS_OPCODE    = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS   = 4'd4;
  localparam logic [3:0] STATUS_RANGE     = 4'd5;

  localparam logic [19:0] ADDR_SLOT_PERIOD = 20'h00003;
  localparam logic [19:0] SYNC_LAST = 20'h00100 + 20'(SYNC_WORDS - 1);

  typedef enum logic [3:0] {
    S_RECEIVE,
    S_CHECK,
    S_DECIDE,
    S_ALIGN,
    S_WRITE,
    S_EPH_WAIT,
    S_READ_PICK,
    S_READ_LOAD,
    S_RESPOND
  } state_t;

  // a register range lies inside one block of the map
  function automatic logic inside_block(logic [20:0] first, logic [20:0] last, logic [19:0] low,
                                        logic [19:0] high);
    return first >= {1'b0, low} && last <= {1'b0, high};
  endfunction

  // SLOT_PERIOD must be a multiple of 36 from 4608
  // The test for 9 adds the 6-bit digits of the value in base 64, because 64 mod 9 is 1.
  function automatic logic period_in_range(logic [31:0] value);
    logic [18:0] quarter;
    logic [7:0]  sum_first;
    logic [6:0]  sum_second;
    logic [6:0]  sum_third;
    logic        nine_divides;

    quarter      = value[20:2];
    sum_first    = 8'(quarter[5:0]) + 8'(quarter[11:6]) + 8'(quarter[17:12]) + 8'(quarter[18]);
    sum_second   = 7'(sum_first[5:0]) + 7'(sum_first[7:6]);
    sum_third    = 7'(sum_second[5:0]) + 7'(sum_second[6]);
    nine_divides = sum_third == 7'd0 || sum_third == 7'd9 || sum_third == 7'd18 || sum_third == 7'd27
                || sum_third == 7'd36 || sum_third == 7'd45 || sum_third == 7'd54 || sum_third == 7'd63;
    return value[31:21] == '0 && value[1:0] == 2'b00 && nine_divides && value[20:0] >= 21'(SLOT_PERIOD_MIN);
  endfunction

  // divided clock
  logic clk_div2;

  clock_gate u_div2_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2)
  );

  // input word register
  logic        ready_q;
  logic        accept;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word;

  // Hold cfg_ready low until this unit has left reset. The port reset can release before the unit's own copy
  // of the core reset, and ready_q rests at 1.
  logic awake;

  always_ff @(posedge clk_div2) begin
    if (rst_core)
      awake <= 1'b0;
    else
      awake <= 1'b1;
  end

  assign accept    = cfg_valid && cfg_ready;
  assign cfg_ready = ready_q && awake && !rst_port;

  always_ff @(posedge clk_div2) begin
    if (accept) begin
      word      <= cfg_data;
      word_last <= cfg_last;
    end
  end

  // packet state
  state_t      state;
  logic [8:0]  word_index;
  logic [8:0]  expected_index;
  logic [8:0]  header_expected;
  logic [31:0] header;
  logic [20:0] end_address;
  logic [19:0] write_address;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        crc_good;
  logic        length_good;
  logic        period_bad;
  logic        opcode_bad;
  logic        address_good;
  logic [3:0]  status;
  logic [19:0] access_address;
  logic [5:0]  remaining;
  logic        reading;
  logic        rsp_valid;
  logic        rsp_accept;
  logic        eph_access;
  logic        eph_done;
  logic [31:0] eph_low;
  logic [31:0] read_data;
  logic        register_write;
  logic [31:0] buffer [MAX_COUNT];
  logic [5:0]  buffer_fill;
  logic        payload_word;
  logic        buffer_shift;
  logic [3:0]  header_opcode;
  logic [7:0]  header_count;
  logic [19:0] header_address;

  assign header_opcode  = header[31:28];
  assign header_count   = header[27:20];
  assign header_address = header[19:0];

  crc16 #(
    .WIDTH (32)
  ) u_crc (
    .crc_in  (crc),
    .data    (word),
    .crc_out (crc_next)
  );

  // place of the CRC word, from the header word
  assign header_expected = word[31:28] == OPCODE_WRITE ? 9'd1 + 9'(word[27:20]) : 9'd1;

  assign payload_word = word_index != 9'd0 && word_index < expected_index;

  assign rsp_accept = rsp_valid && cfg_rsp_ready;
  assign eph_access = access_address[19:10] == 10'h004;
  assign eph_done   = eph_ack_toggle == eph_req_toggle;

  // first failing check gives the status
  // The framing check needs a known opcode and count, so status 3 is tested ahead of it.
  always_comb begin
    if (!crc_good)
      status = STATUS_CRC;
    else if (opcode_bad)
      status = STATUS_OPCODE;
    else if (!length_good)
      status = STATUS_FRAMING;
    else if (!address_good)
      status = STATUS_ADDRESS;
    else if (header_opcode == OPCODE_WRITE && period_bad)
      status = STATUS_RANGE;
    else
      status = STATUS_DONE;
  end

  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      state          <= S_RECEIVE;
      ready_q        <= 1'b1;
      word_valid     <= 1'b0;
      word_index     <= '0;
      expected_index <= '0;
      header         <= '0;
      end_address    <= '0;
      write_address  <= '0;
      crc            <= 16'hFFFF;
      crc_good       <= 1'b0;
      length_good    <= 1'b0;
      period_bad     <= 1'b0;
      opcode_bad     <= 1'b0;
      address_good   <= 1'b0;
      access_address <= '0;
      remaining      <= '0;
      reading        <= 1'b0;
      rsp_valid      <= 1'b0;
      cfg_rsp_data   <= '0;
      eph_req_toggle <= 1'b0;
      eph_write      <= 1'b0;
      eph_address    <= '0;
      eph_wdata      <= '0;
      eph_low        <= '0;
      buffer_fill    <= '0;
    end else begin
      word_valid  <= accept;
      end_address <= 21'(header_address) + 21'(header_count) - 21'd1;

      // stop taking words after cfg_last
      if (accept && cfg_last)
        ready_q <= 1'b0;

      case (state)
        S_RECEIVE: begin
          if (word_valid) begin
            // take the header
            if (word_index == 9'd0) begin
              header         <= word;
              expected_index <= header_expected;
              write_address  <= word[19:0];
              period_bad     <= 1'b0;
              buffer_fill    <= '0;
            end else begin
              write_address <= write_address + 20'd1;
            end

            // count the payload words held
            if (payload_word && buffer_fill != 6'(MAX_COUNT))
              buffer_fill <= buffer_fill + 6'd1;

            // check a SLOT_PERIOD value in the payload
            if (payload_word && write_address == ADDR_SLOT_PERIOD && !period_in_range(word))
              period_bad <= 1'b1;

            // run the CRC up to the cfg_last word
            crc <= crc_next;
            if (word_last)
              crc_good <= word == {16'h0000, crc};

            if (word_index != 9'h1FF)
              word_index <= word_index + 9'd1;

            // close the packet
            if (word_last) begin
              length_good <= word_index != 9'd0 && word_index == expected_index;
              word_index  <= '0;
              crc         <= 16'hFFFF;
              state       <= S_CHECK;
            end
          end
        end

        S_CHECK: begin
          // check opcode and count
          opcode_bad <= !(header_opcode == OPCODE_WRITE || header_opcode == OPCODE_READ)
                        || header_count == 8'd0 || header_count > 8'(MAX_COUNT);

          // check the range against the map
          if (header_opcode == OPCODE_WRITE)
            address_good <= inside_block({1'b0, header_address}, end_address, 20'h00001, 20'h0000D)
                         || inside_block({1'b0, header_address}, end_address, 20'h00020, 20'h0002B)
                         || inside_block({1'b0, header_address}, end_address, 20'h00100, SYNC_LAST)
                         || inside_block({1'b0, header_address}, end_address, 20'h01000, 20'h013FF);
          else
            address_good <= inside_block({1'b0, header_address}, end_address, 20'h00000, 20'h0000D)
                         || inside_block({1'b0, header_address}, end_address, 20'h00010, 20'h00012)
                         || inside_block({1'b0, header_address}, end_address, 20'h00014, 20'h0001C)
                         || inside_block({1'b0, header_address}, end_address, 20'h00020, 20'h0002B)
                         || inside_block({1'b0, header_address}, end_address, 20'h00030, 20'h0003B)
                         || inside_block({1'b0, header_address}, end_address, 20'h00040, 20'h00043)
                         || inside_block({1'b0, header_address}, end_address, 20'h00100, SYNC_LAST)
                         || inside_block({1'b0, header_address}, end_address, 20'h01000, 20'h013FF);

          state <= S_DECIDE;
        end

        S_DECIDE: begin
          access_address <= header_address;
          remaining      <= 6'(header_count);
          reading        <= status == STATUS_DONE && header_opcode == OPCODE_READ;
          if (status == STATUS_DONE && header_opcode == OPCODE_WRITE) begin
            if (buffer_fill == 6'(MAX_COUNT))
              state <= S_WRITE;
            else
              state <= S_ALIGN;
          end else begin
            cfg_rsp_data <= {status, header_count, header_address};
            rsp_valid    <= 1'b1;
            state        <= S_RESPOND;
          end
        end

        S_ALIGN: begin
          buffer_fill <= buffer_fill + 6'd1;
          if (buffer_fill == 6'(MAX_COUNT - 1))
            state <= S_WRITE;
        end

        S_WRITE: begin
          access_address <= access_address + 20'd1;
          remaining      <= remaining - 6'd1;

          // hold the low half of an ephemeris word
          if (eph_access && !access_address[0])
            eph_low <= buffer[0];

          // write the whole word with its high half
          if (eph_access && access_address[0]) begin
            eph_req_toggle <= !eph_req_toggle;
            eph_write      <= 1'b1;
            eph_address    <= access_address[9:1];
            eph_wdata      <= {buffer[0], eph_low};
            state          <= S_EPH_WAIT;
          end else if (remaining == 6'd1) begin
            cfg_rsp_data <= {STATUS_DONE, header_count, header_address};
            rsp_valid    <= 1'b1;
            state        <= S_RESPOND;
          end
        end

        S_EPH_WAIT: begin
          if (eph_done) begin
            if (reading) begin
              state <= S_READ_LOAD;
            end else if (remaining == 6'd0) begin
              cfg_rsp_data <= {STATUS_DONE, header_count, header_address};
              rsp_valid    <= 1'b1;
              state        <= S_RESPOND;
            end else begin
              state <= S_WRITE;
            end
          end
        end

        S_READ_PICK: begin
          if (eph_access) begin
            eph_req_toggle <= !eph_req_toggle;
            eph_write      <= 1'b0;
            eph_address    <= access_address[9:1];
            state          <= S_EPH_WAIT;
          end else begin
            state <= S_READ_LOAD;
          end
        end

        S_READ_LOAD: begin
          if (eph_access)
            cfg_rsp_data <= access_address[0] ? eph_rdata[63:32] : eph_rdata[31:0];
          else
            cfg_rsp_data <= read_data;
          rsp_valid      <= 1'b1;
          access_address <= access_address + 20'd1;
          remaining      <= remaining - 6'd1;
          state          <= S_RESPOND;
        end

        S_RESPOND: begin
          if (rsp_accept) begin
            rsp_valid <= 1'b0;
            if (reading && remaining != 6'd0) begin
              state <= S_READ_PICK;
            end else begin
              ready_q <= 1'b1;
              state   <= S_RECEIVE;
            end
          end
        end

        default: state <= S_RECEIVE;
      endcase
    end
  end

  assign cfg_rsp_valid = rsp_valid && !rst_port;

  // payload buffer
  // The buffer is a shift register on its own clock gate. Payload words enter at the top, and before
  // a write it is shifted on until the first word reaches entry 0, so no wide read mux is needed.
  logic clk_buffer;

  assign buffer_shift = (state == S_RECEIVE && word_valid && payload_word && buffer_fill != 6'(MAX_COUNT))
                     || state == S_ALIGN || state == S_WRITE;

  clock_gate u_div2_gate_buffer (
    .clk         (clk_core),
    .enable      (en_div2 && buffer_shift),
    .test_enable (test_mode),
    .gclk        (clk_buffer)
  );

  always_ff @(posedge clk_buffer) begin
    for (int i = 0; i < MAX_COUNT - 1; i++)
      buffer[i] <= buffer[i+1];
    buffer[MAX_COUNT-1] <= word;
  end

  // register file
  assign register_write = state == S_WRITE && !eph_access;

  config_registers u_registers (
    .clk_core          (clk_core),
    .clk_div2          (clk_div2),
    .rst_core          (rst_core),
    .address           (access_address),
    .write             (register_write),
    .write_data        (buffer[0]),
    .read_data         (read_data),
    .count_crc_error   (state == S_DECIDE && status == STATUS_CRC),
    .count_frame_error (state == S_DECIDE && status != STATUS_DONE && status != STATUS_CRC),
    .events            (events),
    .adv_report        (adv_report),
    .range_rate        (range_rate),
    .computed_words    (computed_words),
    .gnss_fix          (gnss_fix),
    .gnss_drops        (gnss_drops),
    .resid_t           (resid_t),
    .resid_f           (resid_f),
    .peak_index        (peak_index),
    .peak_mag          (peak_mag),
    .cfg               (cfg),
    .sync_taps         (sync_taps)
  );

endmodule
