// Shared-memory bank

module tile_smem_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Requesters: 0 core 0, 1 core 1, 2 network DMA
  input  logic [2:0]       req_valid,
  output logic [2:0]       req_ready,
  input  logic [2:0]       req_write,
  input  logic [2:0]       req_sync,
  input  logic [2:0][8:0]  req_index,
  input  logic [2:0][63:0] req_wdata,
  input  logic [2:0][6:0]  req_count,
  input  logic [2:0][5:0]  req_tag,

  // Answer in stage D, for the requester whose bit is set
  output logic [2:0]       rsp_valid,
  output logic             rsp_ok,
  output logic [5:0]       rsp_tag,
  output logic [63:0]      rsp_rdata
);

  localparam int REQUESTERS = 3;
  localparam int ATTRIBUTE_ROWS = 64;

  // Attribute clear after reset
  logic       clearing;
  logic [5:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 6'd1;
      if (clear_row == 6'(ATTRIBUTE_ROWS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // Stage A: round robin from the requester after the last grant
  logic [1:0] last_grant;
  logic       store_skip;
  logic [2:0] grant;

  always_comb begin
    grant = '0;
    for (int offset = REQUESTERS; offset >= 1; offset--) begin
      if (req_valid[(32'(last_grant) + offset) % REQUESTERS]) begin
        grant = 3'(1 << ((32'(last_grant) + offset) % REQUESTERS));
      end
    end
    if (clearing || store_skip) begin
      grant = '0;
    end
  end

  assign req_ready = grant;

  // Stage A: select the granted request
  logic        granted_write;
  logic        granted_sync;
  logic [8:0]  granted_index;
  logic [63:0] granted_wdata;
  logic [6:0]  granted_count;
  logic [5:0]  granted_tag;

  always_comb begin
    granted_write = 1'b0;
    granted_sync  = 1'b0;
    granted_index = '0;
    granted_wdata = '0;
    granted_count = '0;
    granted_tag   = '0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (grant[requester]) begin
        granted_write = req_write[requester];
        granted_sync  = req_sync[requester];
        granted_index = req_index[requester];
        granted_wdata = req_wdata[requester];
        granted_count = req_count[requester];
        granted_tag   = req_tag[requester];
      end
    end
  end

  // Stage A: compare every request with the access in stage C, in parallel with the arbiter
  logic [2:0] c_requester;
  logic       c_valid;
  logic       c_write;
  logic       c_sync;
  logic [8:0] c_index;
  logic [6:0] c_count;
  logic [5:0] c_tag;
  logic       c_forward;
  logic [2:0] same_index;

  assign c_valid = |c_requester;

  always_comb begin
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      same_index[requester] = c_valid && req_index[requester] == c_index;
    end
  end

  // Stage A to C registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_requester <= '0;
      last_grant  <= 2'd2;
      store_skip  <= 1'b0;
    end else begin
      c_requester <= grant;
      store_skip  <= |grant && granted_write;
      if (|grant) begin
        last_grant <= grant[1] ? 2'd1 : (grant[2] ? 2'd2 : 2'd0);
      end
    end
  end

  // Hold the index when nothing is granted, a store in stage D still addresses its row with it
  always_ff @(posedge clk) begin
    if (|grant) begin
      c_write   <= granted_write;
      c_sync    <= granted_sync;
      c_index   <= granted_index;
      c_count   <= granted_count;
      c_tag     <= granted_tag;
      c_forward <= |(grant & same_index);
    end
  end

  // Keep one store data register: the cycle after a store grant is skipped, so the
  // register still holds the data when the store reaches stage D
  logic        store_clk;
  logic [63:0] store_data;

  huasco_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (|grant && granted_write),
    .test_mode (test_mode),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= granted_wdata;
  end

  // Attribute SRAM, read in stage A, written in stage C
  logic [63:0] attribute_row;
  logic        attribute_write;
  logic [5:0]  attribute_write_row;
  logic [63:0] attribute_write_data;
  logic [63:0] attribute_write_mask;

  huasco_sram_rf64 u_attribute (
    .clk           (clk),
    .read          (|grant),
    .read_address  (granted_index[8:3]),
    .read_data     (attribute_row),
    .write         (attribute_write),
    .write_address (attribute_write_row),
    .write_data    (attribute_write_data),
    .write_mask    (attribute_write_mask)
  );

  // Stage C: select the byte, take the forwarded byte when stage C wrote it last cycle
  logic [7:0] forward_attribute;
  logic [7:0] attribute;
  logic [6:0] count_less;
  logic       ok;
  logic [7:0] written_attribute;
  logic [7:0] updated_attribute;

  assign attribute  = c_forward ? forward_attribute : attribute_row[8*c_index[2:0] +: 8];
  assign count_less = attribute[6:0] - 7'd1;

  // Stage C: apply the attribute rules
  assign ok                = !c_sync || (c_write ? !attribute[7] : attribute[7]);
  assign written_attribute = c_write ? {c_count != 7'd0, c_count} : {count_less != 7'd0, count_less};
  assign updated_attribute = (c_sync && ok) ? written_attribute : attribute;

  always_ff @(posedge clk) begin
    forward_attribute <= updated_attribute;
  end

  // Stage C: write the attribute byte, or a whole row of the clear
  assign attribute_write      = clearing || (c_valid && c_sync && ok);
  assign attribute_write_row  = clearing ? clear_row : c_index[8:3];
  assign attribute_write_data = clearing ? '0 : {8{written_attribute}};
  assign attribute_write_mask = clearing ? '1 : 64'hff << (8*c_index[2:0]);

  // Stage C to D registers
  logic [2:0] d_requester;
  logic       d_valid;
  logic       d_write;
  logic       d_ok;
  logic       d_half;
  logic [5:0] d_tag;

  assign d_valid = |d_requester;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_requester <= '0;
    end else begin
      d_requester <= c_requester;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_write <= c_write;
      d_ok    <= ok;
      d_half  <= c_index[0];
      d_tag   <= c_tag;
    end
  end

  // Data SRAM: row read in stage C when the check passes, merged row written in stage D
  logic         data_read_enable;
  logic         data_write_enable;
  logic [127:0] data_row;
  logic [127:0] merged_row;

  assign data_read_enable  = c_valid && ok;
  assign data_write_enable = d_valid && d_write && d_ok;
  assign merged_row        = d_half ? {store_data, data_row[63:0]} : {data_row[127:64], store_data};

  huasco_sram_bank u_data (
    .clk        (clk),
    .enable     (data_read_enable || data_write_enable),
    .write      (data_write_enable),
    .address    (c_index[8:1]),
    .write_data (merged_row),
    .read_data  (data_row)
  );

  // Stage D: answer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= d_requester;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      rsp_ok  <= d_ok;
      rsp_tag <= d_tag;
    end
  end

  // Stage D: read-data register, loaded by a load that passed
  logic read_clk;

  huasco_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (d_valid && !d_write && d_ok),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rsp_rdata <= d_half ? data_row[127:64] : data_row[63:0];
  end

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Invariants, from one cycle after reset is released
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    (grant & (grant - 3'd1)) == '0 && (grant & ~req_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(clearing && |grant));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(store_skip && |grant));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(clearing && c_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(data_write_enable && c_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    (rsp_valid & (rsp_valid - 3'd1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    (c_requester & (c_requester - 3'd1)) == '0 && (d_requester & (d_requester - 3'd1)) == '0);

endmodule
