// Load, store and copy engine

module core_mu (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Load or store: the fields are taken while the engine is idle and
  // prepare is high, the register-file words from the scoreboard once
  // start has run the instruction. A store at issue whose words are clear
  // of hazards reads its first words early.
  input  logic             prepare,
  input  logic             start,
  input  logic             store,
  input  logic [9:0]       address,
  input  logic             sync,
  input  logic [6:0]       count,
  input  logic [5:0]       last_offset,
  input  logic [5:0]       word,
  input  logic             reads_clear,
  input  logic [5:0]       base_word,
  input  logic [5:0]       final_offset,
  output logic             busy,

  // Words of the last load not yet in the register file
  output logic             load_busy,
  output logic [5:0]       load_base,
  output logic [5:0]       load_last,

  // Copy of 16 words from copy_base
  input  logic             copy_start,
  input  logic [5:0]       copy_base,
  output logic             copy_busy,

  // Input register writes
  output logic             input_write,
  output logic [3:0]       input_word,
  output logic [63:0]      input_data,

  // Vector unit register-file ports
  input  logic             vector_read_valid,
  input  logic [5:0]       vector_read_address,
  output logic             vector_read_grant,
  output logic [63:0]      vector_read_data,
  input  logic             vector_write_valid,
  input  logic [5:0]       vector_write_address,
  input  logic [63:0]      vector_write_data,
  output logic             vector_write_grant,

  // Shared-memory ports, one per bank
  output logic [1:0]       smem_req_valid,
  input  logic [1:0]       smem_req_ready,
  output logic [1:0]       smem_req_write,
  output logic [1:0]       smem_req_sync,
  output logic [1:0][8:0]  smem_req_index,
  output logic [1:0][63:0] smem_req_wdata,
  output logic [1:0][6:0]  smem_req_count,
  output logic [1:0][5:0]  smem_req_tag,
  input  logic [1:0]       smem_rsp_valid,
  input  logic [1:0]       smem_rsp_ok,
  input  logic [1:0][5:0]  smem_rsp_tag,
  input  logic [1:0][63:0] smem_rsp_rdata
);

  // Entries for the load words of one bank between the take and the
  // register-file write. Six entries keep an uncontended 16-word load within
  // 12 cycles of its first request, while the write port drains one word a
  // cycle. Eight would save two of those cycles, and none when another
  // requester shares the banks.
  localparam int DEPTH = 6;

  // Store words read early, while the store waits at issue for the memory
  // order. Four cover the read slots that a vector pass leaves free while
  // a 16-word load completes ahead of the store.
  localparam int EARLY = 4;

  // Words of one bank with offsets 2k + odd up to last, as a mask over k
  function automatic logic [31:0] bank_words(input logic [5:0] last, input logic odd);
    for (int k = 0; k < 32; k++) begin
      bank_words[k] = 7'(2 * k) + 7'(odd) <= 7'(last);
    end
  endfunction

  // Lowest set bit of a mask, as a tree of pairs, because it leads the
  // store read address
  function automatic logic [4:0] lowest(input logic [31:0] mask);
    logic [15:0]      found2;
    logic [15:0]      index2;
    logic [7:0]       found4;
    logic [7:0][1:0]  index4;
    logic [3:0]       found8;
    logic [3:0][2:0]  index8;
    logic             found16;
    logic [1:0][3:0]  index16;
    for (int pair = 0; pair < 16; pair++) begin
      found2[pair] = mask[2 * pair] || mask[2 * pair + 1];
      index2[pair] = !mask[2 * pair];
    end
    for (int pair = 0; pair < 8; pair++) begin
      found4[pair] = found2[2 * pair] || found2[2 * pair + 1];
      index4[pair] = found2[2 * pair] ? {1'b0, index2[2 * pair]} : {1'b1, index2[2 * pair + 1]};
    end
    for (int pair = 0; pair < 4; pair++) begin
      found8[pair] = found4[2 * pair] || found4[2 * pair + 1];
      index8[pair] = found4[2 * pair] ? {1'b0, index4[2 * pair]} : {1'b1, index4[2 * pair + 1]};
    end
    for (int pair = 0; pair < 2; pair++) begin
      index16[pair] = found8[2 * pair] ? {1'b0, index8[2 * pair]} : {1'b1, index8[2 * pair + 1]};
    end
    found16 = found8[0] || found8[1];
    lowest  = found16 ? {1'b0, index16[0]} : {1'b1, index16[1]};
  endfunction

  // Register file
  logic        rf_read;
  logic [5:0]  rf_read_address;
  logic [63:0] rf_read_data;
  logic        rf_write;
  logic [5:0]  rf_write_address;
  logic [63:0] rf_write_data;

  huasco_sram_rf64 u_rf (
    .clk           (clk),
    .read          (rf_read),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data),
    .write         (rf_write),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Instruction state
  logic             active;
  logic             is_store;
  logic             is_sync;
  logic [6:0]       store_count;
  logic [6:0]       remaining;
  logic [1:0]       odd;
  logic [1:0][8:0]  first_index;
  logic [1:0][31:0] pending;
  logic             finishing;

  // Answers of each bank
  logic [1:0] accepted;
  logic [1:0] refused;

  assign accepted = smem_rsp_valid & smem_rsp_ok;
  assign refused  = smem_rsp_valid & ~smem_rsp_ok;

  // Next word of each bank: the lowest offset still to be requested, which
  // puts a refused word ahead of the words not yet tried
  logic [1:0]       candidate_valid;
  logic [1:0][4:0]  candidate;
  logic [1:0][5:0]  candidate_tag;
  logic [1:0][8:0]  candidate_index;

  // Each bank has two places, the request register and a hold register,
  // and a store word takes its place when its read is granted
  logic [1:0]       request_valid;
  logic [1:0][8:0]  request_index;
  logic [1:0][5:0]  request_tag;
  logic [1:0][63:0] request_data;
  logic [1:0]       hold_valid;
  logic [1:0][8:0]  hold_index;
  logic [1:0][5:0]  hold_tag;
  logic [1:0][63:0] hold_data;
  logic [1:0]       room;
  logic [1:0]       free;

  // Store data read, one word a cycle for either bank
  logic             read_valid;
  logic             read_bank;
  logic [8:0]       read_index;
  logic [5:0]       read_tag;
  logic             read_last_bank;
  logic [1:0]       store_want;
  logic             store_pick;
  logic             store_read_request;
  logic             store_read_grant;

  // Early store words, by offset, with the next offset to read and the
  // number of words in
  logic                   early_allowed;
  logic                   early_owned;
  logic                   early_read;
  logic                   early_arrive;
  logic [2:0]             early_next;
  logic [2:0]             early_count;
  logic [EARLY-1:0][63:0] early_data;
  logic [1:0]             early_word;
  logic [1:0][1:0]        early_in;
  logic [1:0][5:0]        read_word;

  // Words entering the places of each bank
  logic [1:0]       load_take;
  logic [1:0]       store_take;
  logic [1:0]       direct_take;
  logic [1:0]       arriving;
  logic [1:0]       take;
  logic [1:0]       incoming;
  logic [1:0][8:0]  incoming_index;
  logic [1:0][5:0]  incoming_tag;
  logic [1:0][63:0] incoming_data;

  // Return queues of load data, one per bank
  logic [1:0][3:0]  credit;
  logic [1:0][3:0]  queued;
  logic [1:0][2:0]  head;
  logic [1:0][2:0]  tail;
  logic [1:0]       push;
  logic [1:0]       write;
  logic [1:0][5:0]  head_tag;
  logic [1:0][63:0] head_data;
  logic             write_pick;
  logic             write_last_bank;
  logic             load_write_grant;

  // Take the fields while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_store       <= 1'b0;
      is_sync        <= 1'b0;
      store_count    <= '0;
      odd            <= '0;
      first_index[0] <= '0;
      first_index[1] <= '0;
    end else if (prepare && !active) begin
      is_store       <= store;
      is_sync        <= sync;
      store_count    <= count;
      odd[0]         <= address[0];
      odd[1]         <= !address[0];
      first_index[0] <= address[9:1] + 9'(address[0]);
      first_index[1] <= address[9:1];
    end
  end

  // Count the words still to be accepted
  assign finishing = (remaining == 7'd1 && |accepted) || (remaining == 7'd2 && &accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      remaining <= '0;
    end else begin
      if (prepare && !active) begin
        remaining <= 7'(last_offset) + 7'd1;
      end else begin
        remaining <= remaining - 7'(accepted[0]) - 7'(accepted[1]);
      end
      if (start) begin
        active <= 1'b1;
      end else if (finishing) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active;

  // Pick the store read: alternate between the banks, so that each bank
  // gets a word every other cycle, as fast as it grants stores
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      store_want[bank] = candidate_valid[bank] && is_store && !early_word[bank] && room[bank];
    end
  end

  assign store_pick         = store_want[1] && (!store_want[0] || !read_last_bank);
  assign store_read_request = |store_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_last_bank <= 1'b0;
    end else begin
      read_valid <= store_read_grant;
      if (store_read_grant) begin
        read_last_bank <= store_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_read_grant) begin
      read_bank  <= store_pick;
      read_index <= candidate_index[store_pick];
      read_tag   <= candidate_tag[store_pick];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign candidate_valid[bank] = active && pending[bank] != '0;
    assign candidate[bank]       = lowest(pending[bank]);
    assign candidate_tag[bank]   = {candidate[bank], odd[bank]};
    assign candidate_index[bank] = first_index[bank] + 9'(candidate[bank]);
    assign read_word[bank]       = base_word + candidate_tag[bank];

    // Keep one word for each place, counting a store read still in flight
    assign room[bank] = !(request_valid[bank] && hold_valid[bank])
                     && !((request_valid[bank] || hold_valid[bank]) && read_valid && read_bank == 1'(bank));

    assign load_take[bank]  = candidate_valid[bank] && !is_store && room[bank] && credit[bank] != 4'(DEPTH);
    assign store_take[bank] = store_read_grant && store_pick == 1'(bank);
    assign take[bank]       = load_take[bank] || store_take[bank] || direct_take[bank];

    // Load words and early store words enter as they are taken, and the
    // other store words with their data a cycle later. An early word waits
    // while a read word of its bank arrives.
    assign early_in[bank][0] = 3'(odd[bank]) < early_count;
    assign early_in[bank][1] = 3'(odd[bank]) + 3'd2 < early_count;
    assign early_word[bank]  = pending[bank][0] ? early_in[bank][0] : pending[bank][1] && early_in[bank][1];
    assign arriving[bank]    = read_valid && read_bank == 1'(bank);
    assign direct_take[bank] = candidate_valid[bank] && is_store && early_word[bank] && room[bank] && !arriving[bank];

    assign incoming[bank]       = load_take[bank] || direct_take[bank] || arriving[bank];
    assign incoming_index[bank] = arriving[bank] ? read_index : candidate_index[bank];
    assign incoming_tag[bank]   = arriving[bank] ? read_tag : candidate_tag[bank];
    assign incoming_data[bank]  = arriving[bank] ? rf_read_data : early_data[candidate_tag[bank][1:0]];

    // Mark the words to request; a refused word is requested again
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[bank] <= '0;
      end else if (prepare && !active) begin
        pending[bank] <= bank_words(last_offset, 1'(bank) ^ address[0]);
      end else begin
        if (take[bank]) begin
          pending[bank][candidate[bank]] <= 1'b0;
        end
        if (refused[bank]) begin
          pending[bank][smem_rsp_tag[bank][5:1]] <= 1'b1;
        end
      end
    end

    // Move words through the places. The grant arrives late from the bank,
    // so it only enables the request register and clears the hold flag.
    assign free[bank] = !request_valid[bank] || smem_req_ready[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid[bank] <= 1'b0;
        hold_valid[bank]    <= 1'b0;
      end else begin
        if (free[bank]) begin
          request_valid[bank] <= hold_valid[bank] || incoming[bank];
          hold_valid[bank]    <= hold_valid[bank] && incoming[bank];
        end else begin
          hold_valid[bank]    <= hold_valid[bank] || incoming[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (free[bank] && (hold_valid[bank] || incoming[bank])) begin
        request_index[bank] <= hold_valid[bank] ? hold_index[bank] : incoming_index[bank];
        request_tag[bank]   <= hold_valid[bank] ? hold_tag[bank] : incoming_tag[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (incoming[bank]) begin
        hold_index[bank] <= incoming_index[bank];
        hold_tag[bank]   <= incoming_tag[bank];
      end
    end

    // Move store data only
    always_ff @(posedge clk) begin
      if (free[bank] && (hold_valid[bank] || incoming[bank]) && is_store) begin
        request_data[bank] <= hold_valid[bank] ? hold_data[bank] : incoming_data[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (incoming[bank] && is_store) begin
        hold_data[bank] <= incoming_data[bank];
      end
    end

    // Count load words from the take to the register-file write, so that
    // every answer finds an entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank] <= '0;
      end else begin
        credit[bank] <= credit[bank] + 4'(load_take[bank]) - 4'(write[bank]) - 4'(refused[bank] && !is_store);
      end
    end

    // Return queue. Every answer of a load is written into the tail entry,
    // and only accepted ones are counted, so that the entry clocks do not
    // wait for the answer's outcome.
    logic [DEPTH-1:0][5:0]  entry_tag;
    logic [DEPTH-1:0][63:0] entry_data;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        entry_clk;
      logic [5:0]  tag;
      logic [63:0] data;

      huasco_clock_gate u_gate (
        .clk       (clk),
        .enable    (smem_rsp_valid[bank] && !is_store && tail[bank] == 3'(entry)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tag  <= smem_rsp_tag[bank];
        data <= smem_rsp_rdata[bank];
      end

      assign entry_tag[entry]  = tag;
      assign entry_data[entry] = data;
    end

    assign push[bank]      = accepted[bank] && !is_store;
    assign head_tag[bank]  = entry_tag[head[bank]];
    assign head_data[bank] = entry_data[head[bank]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[bank]   <= '0;
        tail[bank]   <= '0;
        queued[bank] <= '0;
      end else begin
        if (write[bank]) begin
          head[bank] <= head[bank] == 3'(DEPTH - 1) ? 3'd0 : head[bank] + 3'd1;
        end
        if (push[bank]) begin
          tail[bank] <= tail[bank] == 3'(DEPTH - 1) ? 3'd0 : tail[bank] + 3'd1;
        end
        queued[bank] <= queued[bank] + 4'(push[bank]) - 4'(write[bank]);
      end
    end
  end

  assign smem_req_valid = request_valid;
  assign smem_req_write = {2{is_store}};
  assign smem_req_sync  = {2{is_sync}};
  assign smem_req_index = request_index;
  assign smem_req_wdata = request_data;
  assign smem_req_count = {2{store_count}};
  assign smem_req_tag   = request_tag;

  // Register-file write port: vector results first, then load data,
  // taking the two queues in turn
  assign write_pick         = queued[1] != '0 && (queued[0] == '0 || !write_last_bank);
  assign load_write_grant   = (queued[0] != '0 || queued[1] != '0) && !vector_write_valid;
  assign write[0]           = load_write_grant && !write_pick;
  assign write[1]           = load_write_grant && write_pick;
  assign vector_write_grant = vector_write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_last_bank <= 1'b0;
    end else if (load_write_grant) begin
      write_last_bank <= write_pick;
    end
  end

  assign rf_write         = vector_write_valid || load_write_grant;
  assign rf_write_address = vector_write_valid ? vector_write_address : load_base + head_tag[write_pick];
  assign rf_write_data    = vector_write_valid ? vector_write_data : head_data[write_pick];

  // Keep the range of the last load for the scoreboard until its last word
  // is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_base <= '0;
      load_last <= '0;
    end else if (active && !is_store) begin
      load_base <= base_word;
      load_last <= final_offset;
    end
  end

  assign load_busy = credit[0] != '0 || credit[1] != '0;

  // Read the first words of a store that waits at issue into the early
  // buffer, which then belongs to that store until it completes. The
  // clearance is registered: it can only hold on while the same store
  // stays at issue, and start ends it.
  assign early_owned = active && is_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_allowed <= 1'b0;
    end else begin
      early_allowed <= prepare && store && reads_clear && !start;
    end
  end

  assign early_read = early_allowed && prepare && store && !early_owned
                   && early_next != 3'(EARLY) && 6'(early_next) <= last_offset
                   && !vector_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_arrive <= 1'b0;
      early_next   <= '0;
      early_count  <= '0;
    end else begin
      early_arrive <= early_read;
      if (early_owned ? finishing : !(prepare && store)) begin
        early_next  <= '0;
        early_count <= '0;
      end else begin
        if (early_read) begin
          early_next <= early_next + 3'd1;
        end
        if (early_arrive) begin
          early_count <= early_count + 3'd1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < EARLY; entry++) begin : g_early
    logic        entry_clk;
    logic [63:0] data;

    huasco_clock_gate u_gate (
      .clk       (clk),
      .enable    (early_arrive && early_count == 3'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rf_read_data;
    end

    assign early_data[entry] = data;
  end

  // Copy engine: 16 reads at the lowest priority
  logic       copy_active;
  logic [4:0] copy_next;
  logic       copy_read_request;
  logic       copy_read_grant;

  assign copy_read_request = copy_active && !copy_next[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_next   <= '0;
      input_write <= 1'b0;
      input_word  <= '0;
    end else begin
      input_write <= copy_read_grant;
      input_word  <= copy_next[3:0];
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_next   <= '0;
      end else begin
        if (copy_read_grant) begin
          copy_next <= copy_next + 5'd1;
        end
        if (input_write && input_word == 4'd15) begin
          copy_active <= 1'b0;
        end
      end
    end
  end

  assign input_data = rf_read_data;
  assign copy_busy  = copy_active;

  // Register-file read port: vector operands, store data, copy
  assign vector_read_grant = vector_read_valid;
  assign store_read_grant  = store_read_request && !vector_read_valid;
  assign copy_read_grant   = copy_read_request && !vector_read_valid && !store_read_request && !early_read;
  assign vector_read_data  = rf_read_data;

  assign rf_read = vector_read_valid || store_read_request || early_read || copy_read_request;

  always_comb begin
    if (vector_read_valid) begin
      rf_read_address = vector_read_address;
    end else if (store_read_request) begin
      rf_read_address = read_word[store_pick];
    end else if (early_read) begin
      rf_read_address = word + 6'(early_next);
    end else begin
      rf_read_address = copy_base + {2'b00, copy_next[3:0]};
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

  // Check the places, the queues and the ports
  a_read_grants: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    (({vector_read_grant, store_read_grant, early_read, copy_read_grant} & ({vector_read_grant, store_read_grant, early_read, copy_read_grant} - 1'b1)) == '0));
  a_early_order: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    early_count <= early_next && early_next <= 3'(EARLY));
  a_write_grants: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    (({vector_write_grant, load_write_grant} & ({vector_write_grant, load_write_grant} - 1'b1)) == '0));
  a_hold_room_0: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(incoming[0] && hold_valid[0] && !free[0]));
  a_hold_room_1: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(incoming[1] && hold_valid[1] && !free[1]));
  a_queue_room_0: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    push[0] -> queued[0] != 4'(DEPTH));
  a_queue_room_1: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    push[1] -> queued[1] != 4'(DEPTH));
  a_credit_bound: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    credit[0] <= 4'(DEPTH) && credit[1] <= 4'(DEPTH) && queued[0] <= credit[0] && queued[1] <= credit[1]);
  a_answer_expected: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    |smem_rsp_valid -> active);
  a_idle_empty: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !active -> request_valid == 2'b00 && hold_valid == 2'b00 && !read_valid);
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    start -> !active && (store || !load_busy));
  a_copy_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    copy_start -> !copy_active);

endmodule
