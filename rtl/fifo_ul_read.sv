// Uplink RF reader

module fifo_ul_read (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic [3:0][7:0]  write_pointer,
  input  logic [1:0]       bundle_toggle,
  input  logic [1:0][7:0]  bundle_address,
  input  logic [1:0][7:0]  bundle_advance,
  input  logic [3:0][63:0] ram_rdata,
  output logic [1:0]       ram_read,
  output logic [1:0][6:0]  ram_address,
  output logic [1:0][7:0]  read_pointer,
  output logic [127:0]     rf_ul_data,
  output logic             rf_ul_valid,
  output logic             ev_adv_clamp,
  output logic             ev_ul_underrun
);

  logic            running;
  logic            step;
  logic [1:0][8:0] fetch;
  logic [1:0]      emit_zero;
  logic [1:0]      starved;
  logic [1:0]      ready;
  logic [1:0]      ample;
  logic [1:0]      clamp;
  logic [1:0]      take;
  logic [1:0]      upper;
  logic            fetched;
  logic            valid;

  fifo_ul_carrier u_carrier_a (
    .clk            (clk),
    .rst            (rst),
    .step           (step),
    .write_pointer  (write_pointer[1:0]),
    .bundle_toggle  (bundle_toggle[0]),
    .bundle_address (bundle_address[0]),
    .bundle_advance (bundle_advance[0]),
    .fetch          (fetch[0]),
    .emit_zero      (emit_zero[0]),
    .starved        (starved[0]),
    .ready          (ready[0]),
    .ample          (ample[0]),
    .clamp          (clamp[0]),
    .read_pointer   (read_pointer[0])
  );

  fifo_ul_carrier u_carrier_b (
    .clk            (clk),
    .rst            (rst),
    .step           (step),
    .write_pointer  (write_pointer[3:2]),
    .bundle_toggle  (bundle_toggle[1]),
    .bundle_address (bundle_address[1]),
    .bundle_advance (bundle_advance[1]),
    .fetch          (fetch[1]),
    .emit_zero      (emit_zero[1]),
    .starved        (starved[1]),
    .ready          (ready[1]),
    .ample          (ample[1]),
    .clamp          (clamp[1]),
    .read_pointer   (read_pointer[1])
  );

  // start and stop all four streams together
  // Starting on the fuller carrier alone avoids a deadlock: offsets of the two carriers can differ by up to 64
  // words, and tready holds the fuller FIFOs under 80 words.
  assign step           = running && (starved == 2'b00);
  assign ev_ul_underrun = running && (starved != 2'b00);
  assign ev_adv_clamp   = step && (clamp != 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (running) begin
      running <= step;
    end else begin
      running <= (ready == 2'b11) || (ample != 2'b00);
    end
  end

  // read both streams of a carrier at the fetch word
  assign ram_read       = {running, running};
  assign ram_address[0] = fetch[0][7:1];
  assign ram_address[1] = fetch[1][7:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
      take    <= '0;
    end else begin
      fetched <= step;
      take    <= {step, step} & ~emit_zero;
    end
  end

  always_ff @(posedge clk) begin
    upper <= {fetch[1][0], fetch[0][0]};
  end

  // pick the sample or insert a zero
  function automatic logic [31:0] pick(logic [63:0] word, logic high);
    return high ? word[63:32] : word[31:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (take[s / 2]) begin
        rf_ul_data[32 * s +: 32] <= pick(ram_rdata[s], upper[s / 2]);
      end else begin
        rf_ul_data[32 * s +: 32] <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= fetched;
    end
  end

  assign rf_ul_valid = valid && !rst_port;

endmodule
