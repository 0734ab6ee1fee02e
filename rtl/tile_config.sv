// Tile configuration and status

module tile_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Decoded configuration
  input  logic [1:0]        start_in,
  input  logic [7:0]        start_pc_in,
  input  logic [1:0]        halt_in,
  input  logic              tile_id_write,
  input  logic [6:0]        tile_id_value,
  input  logic              status_request,
  input  logic [6:0]        status_requester,
  output logic              status_pending,

  // Run control of the cores
  output logic [1:0]        start,
  output logic [7:0]        start_pc,
  output logic [1:0]        halt,
  output logic [6:0]        tile_id,

  // Status sources
  input  logic [1:0]        core_running,
  input  logic [1:0][3:0]   core_error,
  input  logic [1:0][7:0]   core_pc,
  input  logic [1:0][7:0]   stray_beats,
  input  logic [7:0]        cut_packets,
  input  logic [7:0]        overflow_flits,
  input  logic [7:0]        occupancy,

  // Status reply to the transmitter
  output logic              status_valid,
  output logic [6:0]        status_destination,
  output logic [127:0]      status_payload,
  input  logic              status_done
);

  // Tile ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_id <= '0;
    end else if (tile_id_write) begin
      tile_id <= tile_id_value;
    end
  end

  // Pass run control on to the cores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 2'b00;
      halt  <= 2'b00;
    end else begin
      start <= start_in;
      halt  <= halt_in;
    end
  end

  always_ff @(posedge clk) begin
    start_pc <= start_pc_in;
  end

  // Hold a status request until its reply has been sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (status_request) begin
      status_pending <= 1'b1;
    end else if (status_done) begin
      status_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request) begin
      status_destination <= status_requester;
    end
  end

  assign status_valid = status_pending;

  // Sample the status every cycle
  logic [1:0]      running;
  logic [1:0][3:0] error;
  logic [1:0][7:0] pc;
  logic [1:0][7:0] stray;
  logic [7:0]      cuts;
  logic [7:0]      overflows;
  logic [7:0]      entries;

  always_ff @(posedge clk) begin
    running   <= core_running;
    error     <= core_error;
    pc        <= core_pc;
    stray     <= stray_beats;
    cuts      <= cut_packets;
    overflows <= overflow_flits;
    entries   <= occupancy;
  end

  // Assemble the status reply payload
  always_comb begin
    status_payload          = '0;
    status_payload[0]       = running[0];
    status_payload[8]       = running[1];
    status_payload[7:4]     = error[0];
    status_payload[15:12]   = error[1];
    status_payload[23:16]   = pc[0];
    status_payload[31:24]   = pc[1];
    status_payload[39:32]   = stray[0];
    status_payload[47:40]   = stray[1];
    status_payload[55:48]   = cuts;
    status_payload[63:56]   = overflows;
    status_payload[71:64]   = entries;
    status_payload[78:72]   = tile_id;
  end

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Invariant. It starts one cycle after rst_n is high, because a simulation can
  // reach its first edge with random state before the reset synchronizer acts.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(status_request && status_pending));

endmodule
