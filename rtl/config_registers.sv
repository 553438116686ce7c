// Configuration register file

module config_registers
  import maloja_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_div2,
  input  logic                   rst_core,
  input  logic [19:0]            address,
  input  logic                   write,
  input  logic [31:0]            write_data,
  output logic [31:0]            read_data,
  input  logic                   count_crc_error,
  input  logic                   count_frame_error,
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
  output config_t                cfg,
  output logic [2*CORR_TAPS-1:0] sync_taps
);

  localparam logic [31:0] BLOCK_ID = 32'h4D504345;

  // register addresses
  localparam logic [19:0] ADDR_ID           = 20'h00000;
  localparam logic [19:0] ADDR_CONTROL      = 20'h00001;
  localparam logic [19:0] ADDR_STATUS       = 20'h00002;
  localparam logic [19:0] ADDR_SLOT_PERIOD  = 20'h00003;
  localparam logic [19:0] ADDR_SLOT_TIME_LO = 20'h00004;
  localparam logic [19:0] ADDR_SLOT_TIME_HI = 20'h00005;
  localparam logic [19:0] ADDR_K_RATE       = 20'h00006;
  localparam logic [19:0] ADDR_BASE_ADVANCE = 20'h00007;
  localparam logic [19:0] ADDR_EPH_SELECT   = 20'h00008;
  localparam logic [19:0] ADDR_LOOP_GAIN    = 20'h00009;
  localparam logic [19:0] ADDR_K_F_UL_A     = 20'h0000A;
  localparam logic [19:0] ADDR_K_F_UL_B     = 20'h0000B;
  localparam logic [19:0] ADDR_K_F_DL_A     = 20'h0000C;
  localparam logic [19:0] ADDR_K_F_DL_B     = 20'h0000D;

  // writable registers
  logic [2:0]             control;
  logic [20:0]            slot_period;
  logic [31:0]            slot_time_lo;
  logic [15:0]            slot_time_hi;
  logic [31:0]            k_rate;
  logic [27:0]            base_advance;
  logic [4:0]             eph_select;
  logic [19:0]            loop_gain;
  logic [31:0]            k_f [4];
  logic [31:0]            manual_field [12];
  logic [2*CORR_TAPS-1:0] sync_bits;

  // error counters and status clear request
  logic [15:0]            crc_errors;
  logic [15:0]            frame_errors;
  logic [STATUS_BITS-1:0] clear_mask;
  logic                   clear_toggle;

  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      control      <= 3'b001;
      slot_period  <= SLOT_PERIOD_RESET;
      slot_time_lo <= 32'd4294967;
      slot_time_hi <= '0;
      k_rate       <= 32'd17476;
      base_advance <= '0;
      eph_select   <= '0;
      loop_gain    <= '0;
      k_f[0]       <= 32'd30257502;
      k_f[1]       <= 32'd30410318;
      k_f[2]       <= -32'sd33161000;
      k_f[3]       <= -32'sd33313815;
      for (int i = 0; i < 12; i++)
        manual_field[i] <= '0;
      sync_bits    <= '0;
      clear_mask   <= '0;
      clear_toggle <= 1'b0;
    end else if (write) begin
      // single registers
      case (address)
        ADDR_CONTROL:      control      <= write_data[2:0];
        ADDR_SLOT_PERIOD:  slot_period  <= write_data[20:0];
        ADDR_SLOT_TIME_LO: slot_time_lo <= write_data;
        ADDR_SLOT_TIME_HI: slot_time_hi <= write_data[15:0];
        ADDR_K_RATE:       k_rate       <= write_data;
        ADDR_BASE_ADVANCE: base_advance <= write_data[27:0];
        ADDR_EPH_SELECT:   eph_select   <= write_data[4:0];
        ADDR_LOOP_GAIN:    loop_gain    <= write_data[19:0];
        ADDR_K_F_UL_A:     k_f[0]       <= write_data;
        ADDR_K_F_UL_B:     k_f[1]       <= write_data;
        ADDR_K_F_DL_A:     k_f[2]       <= write_data;
        ADDR_K_F_DL_B:     k_f[3]       <= write_data;
        ADDR_STATUS: begin
          clear_mask   <= write_data[STATUS_BITS-1:0];
          clear_toggle <= !clear_toggle;
        end
        default: ;
      endcase

      // manual words at 0x20 to 0x2B
      for (int i = 0; i < 12; i++) begin
        if (address == 20'h00020 + 20'(i))
          manual_field[i] <= write_data;
      end

      // sync taps from 0x100, bits past the last tap are dropped
      for (int j = 0; j < SYNC_WORDS; j++) begin
        if (address == 20'h00100 + 20'(j)) begin
          for (int b = 0; b < 32; b++) begin
            if (32 * j + b < 2 * CORR_TAPS)
              sync_bits[32*j+b] <= write_data[b];
          end
        end
      end
    end
  end

  // count packet errors, saturating
  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      crc_errors   <= '0;
      frame_errors <= '0;
    end else begin
      if (count_crc_error && crc_errors != 16'hFFFF)
        crc_errors <= crc_errors + 16'd1;
      if (count_frame_error && frame_errors != 16'hFFFF)
        frame_errors <= frame_errors + 16'd1;
    end
  end

  // sticky status flags on clk_core
  // An event in the clearing cycle is ORed in after the mask, so that flag stays set.
  logic [STATUS_BITS-1:0] status;
  logic                   clear_seen;
  logic                   clear_now;

  assign clear_now = clear_toggle != clear_seen;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      status     <= '0;
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
      if (clear_now)
        status <= (status & ~clear_mask) | events;
      else
        status <= status | events;
    end
  end

  // pick clk_core sources
  // STATUS, TRACK and PEAK come from clk_core flops, so they pass a short mux into a clk_div2 flop
  // first and reach the full read mux one cycle later with a whole clk_div2 period.
  logic [31:0] core_pick;

  always_ff @(posedge clk_div2) begin
    case (address[4:0])
      5'h02:   core_pick <= 32'(status);
      5'h17:   core_pick <= {resid_f[0], resid_t[0]};
      5'h18:   core_pick <= {resid_f[1], resid_t[1]};
      5'h19:   core_pick <= {peak_index[0], peak_mag[0]};
      5'h1A:   core_pick <= {peak_index[1], peak_mag[1]};
      5'h1B:   core_pick <= {peak_index[2], peak_mag[2]};
      5'h1C:   core_pick <= {peak_index[3], peak_mag[3]};
      default: core_pick <= '0;
    endcase
  end

  // flatten the word groups
  logic [31:0] computed_field [12];
  logic [31:0] sync_word [SYNC_WORDS];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      corr_word_t computed;

      computed              = computed_words[w];
      computed_field[3*w]   = computed.advance;
      computed_field[3*w+1] = computed.frequency;
      computed_field[3*w+2] = computed.rate;
    end
    for (int j = 0; j < SYNC_WORDS; j++) begin
      for (int b = 0; b < 32; b++) begin
        if (32 * j + b < 2 * CORR_TAPS)
          sync_word[j][b] = sync_bits[32*j+b];
        else
          sync_word[j][b] = 1'b0;
      end
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    case (address[19:4])
      16'h0000: begin
        case (address[3:0])
          4'h0: read_data = BLOCK_ID;
          4'h1: read_data = 32'(control);
          4'h2: read_data = core_pick;
          4'h3: read_data = 32'(slot_period);
          4'h4: read_data = slot_time_lo;
          4'h5: read_data = 32'(slot_time_hi);
          4'h6: read_data = k_rate;
          4'h7: read_data = 32'(base_advance);
          4'h8: read_data = 32'(eph_select);
          4'h9: read_data = 32'(loop_gain);
          4'hA: read_data = k_f[0];
          4'hB: read_data = k_f[1];
          4'hC: read_data = k_f[2];
          4'hD: read_data = k_f[3];
          default: ;
        endcase
      end
      16'h0001: begin
        case (address[3:0])
          4'h0: read_data = 32'(crc_errors);
          4'h1: read_data = 32'(frame_errors);
          4'h2: read_data = 32'(gnss_drops);
          4'h4: read_data = 32'(adv_report[43:16]);
          4'h5: read_data = 32'(adv_report[15:0]);
          4'h6: read_data = range_rate;
          4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC: read_data = core_pick;
          default: ;
        endcase
      end
      16'h0002: begin
        if (address[3:0] < 4'd12)
          read_data = manual_field[address[3:0]];
      end
      16'h0003: begin
        if (address[3:0] < 4'd12)
          read_data = computed_field[address[3:0]];
      end
      16'h0004: begin
        if (address[3:2] == 2'd0)
          read_data = gnss_fix[address[1:0]];
      end
      16'h0010: begin
        if (address[3:0] < 4'(SYNC_WORDS))
          read_data = sync_word[address[1:0]];
      end
      default: ;
    endcase
  end

  // fields seen by the units
  assign cfg.manual       = control[0];
  assign cfg.loops        = control[1];
  assign cfg.hold         = control[2];
  assign cfg.slot_period  = slot_period;
  assign cfg.slot_time    = {slot_time_hi, slot_time_lo};
  assign cfg.k_rate       = k_rate;
  assign cfg.base_advance = base_advance;
  assign cfg.eph_select   = eph_select;
  assign cfg.kp_t         = loop_gain[4:0];
  assign cfg.ki_t         = loop_gain[9:5];
  assign cfg.kp_f         = loop_gain[14:10];
  assign cfg.ki_f         = loop_gain[19:15];
  assign cfg.k_f_ul_a     = k_f[0];
  assign cfg.k_f_ul_b     = k_f[1];
  assign cfg.k_f_dl_a     = k_f[2];
  assign cfg.k_f_dl_b     = k_f[3];
  assign cfg.manual_ul_a  = {manual_field[0], manual_field[1], manual_field[2]};
  assign cfg.manual_ul_b  = {manual_field[3], manual_field[4], manual_field[5]};
  assign cfg.manual_dl_a  = {manual_field[6], manual_field[7], manual_field[8]};
  assign cfg.manual_dl_b  = {manual_field[9], manual_field[10], manual_field[11]};

  assign sync_taps = sync_bits;

endmodule
