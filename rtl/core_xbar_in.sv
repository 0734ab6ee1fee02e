// Input register and DAC streamer

module core_xbar_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        array_rst_n,
  input  logic        test_mode,

  // Copy writes, one register-file word a cycle
  input  logic        input_write,
  input  logic [3:0]  input_word,
  input  logic [63:0] input_data,

  // Stream control
  input  logic        stream_start,
  output logic        stream_busy,
  output logic        mvm_start,
  output logic        stream_done,

  // DAC port
  output logic        dac_valid,
  output logic        dac_first,
  output logic [63:0] dac_data
);

  // Input register, byte k of word w is x[8w + k]
  logic [15:0]       word_clk;
  logic [63:0]       input_register [16];

  for (genvar word = 0; word < 16; word++) begin : g_word
    huasco_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_write && input_word == 4'(word)),
      .test_mode (test_mode),
      .gated_clk (word_clk[word])
    );

    logic [63:0] stored;

    always_ff @(posedge word_clk[word]) begin
      stored <= input_data;
    end

    assign input_register[word] = stored;
  end

  // Select the beat: beat 2p + h carries bit p of x[64h + r] on row r
  logic [3:0]  beat;
  logic [63:0] beat_data;

  always_comb begin
    for (int row = 0; row < 64; row++) begin
      beat_data[row] = input_register[{beat[0], 3'(row / 8)}][{3'(row % 8), beat[3:1]}];
    end
  end

  // Step through the 16 beats
  logic streaming;

  always_ff @(posedge clk) begin
    if (!rst_n || !array_rst_n) begin
      streaming   <= 1'b0;
      beat        <= '0;
      dac_valid   <= 1'b0;
      dac_first   <= 1'b0;
      dac_data    <= '0;
      mvm_start   <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      mvm_start   <= stream_start;
      dac_first   <= stream_start;
      dac_valid   <= stream_start || streaming;
      stream_done <= streaming && beat == 4'd15;
      if (stream_start || streaming) begin
        dac_data <= beat_data;
        beat     <= beat + 4'd1;
      end else begin
        dac_data <= '0;
      end
      if (stream_start) begin
        streaming <= 1'b1;
      end else if (beat == 4'd15) begin
        streaming <= 1'b0;
      end
    end
  end

  assign stream_busy = streaming || dac_valid;

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Check the stream framing
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    stream_start -> !stream_busy);
  a_copy_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    input_write -> !stream_busy);

endmodule
