// Network transmit

module tile_net_tx
  import huasco_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Link
  output logic              net_tx_valid,
  output logic              net_tx_head,
  output logic              net_tx_class,
  output logic [127:0]      net_tx_flit,
  input  logic [1:0]        net_tx_credit,

  input  logic [6:0]        tile_id,

  // Staged packets of the two send engines
  input  logic [1:0]        packet_valid,
  input  logic [1:0][6:0]   packet_tile,
  input  logic [1:0][3:0]   packet_fifo,
  input  logic [1:0][3:0]   packet_length,
  input  logic [1:0][9:0]   packet_address,
  output logic [1:0][1:0]   packet_flit_select,
  input  logic [1:0][127:0] packet_flit,
  output logic [1:0]        packet_done,

  // Status reply
  input  logic              status_valid,
  input  logic [6:0]        status_destination,
  input  logic [127:0]      status_payload,
  output logic              status_done
);

  localparam int STATUS = 2;

  // Capture returned credits at the pin
  logic [1:0] credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 2'b00;
    end else begin
      credit_in <= net_tx_credit;
    end
  end

  // Flits of each candidate packet, header included
  logic [1:0][2:0] packet_flits;
  logic [2:0]      needed [3];
  logic [2:0]      request;
  logic [7:0]      data_credits;
  logic [7:0]      config_credits;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      packet_flits[engine] = 3'd1 + 3'((packet_length[engine] + 4'd1) >> 1);
      needed[engine]       = packet_flits[engine];
      request[engine]      = packet_valid[engine] && data_credits >= 8'(packet_flits[engine]);
    end
    needed[STATUS]  = 3'd2;
    request[STATUS] = status_valid && config_credits >= 8'd2;
  end

  // Pick the next packet in round-robin order
  logic       active;
  logic [1:0] source;
  logic [1:0] flit_index;
  logic [1:0] last_index;
  logic [1:0] turn;
  logic       start;
  logic [1:0] winner;

  always_comb begin
    start = !active && request != 3'b000;
    case (turn)
      2'd0:    winner = request[0] ? 2'd0 : request[1] ? 2'd1 : 2'd2;
      2'd1:    winner = request[1] ? 2'd1 : request[2] ? 2'd2 : 2'd0;
      default: winner = request[2] ? 2'd2 : request[0] ? 2'd0 : 2'd1;
    endcase
  end

  // Send a packet whole, header first
  logic finish;

  assign finish = active && flit_index == last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      turn   <= '0;
    end else if (start) begin
      active <= 1'b1;
      turn   <= winner == 2'd2 ? 2'd0 : winner + 2'd1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      source     <= winner;
      flit_index <= 2'd0;
      last_index <= 2'(needed[winner] - 3'd2);
    end else if (active) begin
      flit_index <= flit_index + 2'd1;
    end
  end

  assign packet_flit_select = {flit_index, flit_index};
  assign packet_done[0]     = finish && source == 2'd0;
  assign packet_done[1]     = finish && source == 2'd1;
  assign status_done        = finish && source == 2'(STATUS);

  // Spend the credits of the whole packet when it starts
  logic [7:0] data_spent;
  logic [7:0] config_spent;

  assign data_spent   = start && winner != 2'(STATUS) ? 8'(needed[winner]) : 8'd0;
  assign config_spent = start && winner == 2'(STATUS) ? 8'd2 : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_credits   <= '0;
      config_credits <= '0;
    end else begin
      data_credits   <= data_credits + 8'(credit_in[0]) - data_spent;
      config_credits <= config_credits + 8'(credit_in[1]) - config_spent;
    end
  end

  // Build the header flit
  logic [127:0] header;

  always_comb begin
    header = '0;
    if (winner == 2'(STATUS)) begin
      header[127:124] = KIND_STATUS_REPLY;
      header[123:117] = status_destination;
      header[105:98]  = 8'd1;
    end else begin
      header[127:124] = KIND_DATA;
      header[123:117] = packet_tile[winner[0]];
      header[109:106] = packet_fifo[winner[0]];
      header[105:98]  = 8'(packet_length[winner[0]]);
      header[97:88]   = packet_address[winner[0]];
    end
    header[116:110] = tile_id;
  end

  // Drive the link from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_tx_valid <= 1'b0;
    end else begin
      net_tx_valid <= start || active;
    end
  end

  // Hold head and class at 0 between flits
  always_ff @(posedge clk) begin
    if (!rst_n || !(start || active)) begin
      net_tx_head  <= 1'b0;
      net_tx_class <= 1'b0;
    end else if (start) begin
      net_tx_head  <= 1'b1;
      net_tx_class <= winner == 2'(STATUS) ? CLASS_CONFIG : CLASS_DATA;
    end else begin
      net_tx_head  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      net_tx_flit <= header;
    end else if (active) begin
      net_tx_flit <= source == 2'(STATUS) ? status_payload : packet_flit[source[0]];
    end
  end

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Invariants. They start one cycle after rst_n is high, because a simulation can
  // reach its first edge with random state before the reset synchronizer acts.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off) data_credits >= data_spent);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    config_credits >= config_spent);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(credit_in[0] && data_credits == 8'd255));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(credit_in[1] && config_credits == 8'd255));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off) !active || source != 2'd3);

endmodule
