// Network receive

module tile_net_rx
  import huasco_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Link
  input  logic              net_rx_valid,
  input  logic              net_rx_head,
  input  logic              net_rx_class,
  input  logic [127:0]      net_rx_flit,
  output logic [1:0]        net_rx_credit,

  // Receive engines: pop the next flit of a FIFO ID, data two cycles later
  input  logic [1:0]        pop_valid,
  input  logic [1:0][3:0]   pop_fifo,
  output logic [1:0]        pop_ready,
  output logic [1:0]        flit_valid,
  output logic [127:0]      flit_data,
  output logic              flit_last,
  output logic              flit_single,

  // Decoded configuration
  output logic [1:0]        imem_write,
  output logic [7:0]        imem_address,
  output logic [63:0]       imem_data,
  output logic [1:0]        start,
  output logic [7:0]        start_pc,
  output logic [1:0]        halt,
  output logic              tile_id_write,
  output logic [6:0]        tile_id_value,
  output logic              status_request,
  output logic [6:0]        status_requester,
  input  logic              status_pending,

  // Status counters
  output logic [7:0]        cut_packets,
  output logic [7:0]        overflow_flits,
  output logic [7:0]        occupancy
);

  localparam int ENTRY_BITS = $clog2(RX_ENTRIES);

  // Link input register
  logic         in_valid;
  logic         in_head;
  logic         in_class;
  logic [127:0] in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= net_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_head  <= net_rx_head;
    in_class <= net_rx_class;
    in_flit  <= net_rx_flit;
  end

  // Entry state, free list and queues
  logic [ENTRY_BITS-1:0] entry_next [RX_ENTRIES];
  logic [RX_ENTRIES-1:0] entry_last;
  logic [RX_ENTRIES-1:0] entry_single;

  logic [ENTRY_BITS-1:0] free_head;
  logic [ENTRY_BITS-1:0] free_tail;
  logic [7:0]            free_count;
  logic [7:0]            used;

  logic [RX_FIFO_IDS-1:0][ENTRY_BITS-1:0] queue_head;
  logic [RX_FIFO_IDS-1:0][ENTRY_BITS-1:0] queue_tail;
  logic [RX_FIFO_IDS-1:0] queue_valid;

  // Open data packet
  logic                  open_valid;
  logic                  discard;
  logic [3:0]            open_fifo;
  logic [ENTRY_BITS-1:0] open_head;
  logic [1:0]            open_count;
  logic [2:0]            open_left;
  logic                  open_odd;

  // Decode data flits
  logic       data_flit;
  logic       data_head;
  logic       data_payload;
  logic [3:0] header_fifo;
  logic [7:0] header_length;
  logic       header_good;
  logic       buffer_full;

  assign data_flit     = in_valid && in_class == CLASS_DATA;
  assign data_head     = data_flit && in_head;
  assign data_payload  = data_flit && !in_head;
  assign header_fifo   = in_flit[109:106];
  assign header_length = in_flit[105:98];
  assign header_good   = header_length != 8'd0 && header_length <= 8'(PACKET_WORDS);
  assign buffer_full   = free_count == 8'd0;

  // Classify the flit. An overflowed flit leaves its packet open and short, so the
  // next head cuts it.
  logic store;
  logic overflow;
  logic stray;
  logic skipped;
  logic cut_open;
  logic release_open;
  logic complete;
  logic [ENTRY_BITS-1:0] complete_head;

  assign store         = data_payload && open_valid && !buffer_full;
  assign overflow      = data_payload && open_valid && buffer_full;
  assign stray         = data_payload && !open_valid && !discard;
  assign skipped       = data_payload && !open_valid;
  assign cut_open      = open_valid && data_head;
  assign release_open  = cut_open && open_count != 2'd0;
  assign complete      = store && open_left == 3'd1;
  assign complete_head = open_count == 2'd0 ? free_head : open_head;

  // Track the open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      discard    <= 1'b0;
    end else if (data_head) begin
      open_valid <= header_good;
      discard    <= !header_good;
    end else if (stray) begin
      discard    <= 1'b1;
    end else if (complete) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_head) begin
      open_fifo  <= header_fifo;
      open_count <= 2'd0;
      open_left  <= 3'((header_length + 8'd1) >> 1);
      open_odd   <= header_length[0];
    end else if (store) begin
      open_count <= open_count + 2'd1;
      open_left  <= open_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (store && open_count == 2'd0) begin
      open_head <= free_head;
    end
  end

  // Pop in two steps: pick the entry at the head of a queue, then update the queue
  // and free the entry in the next cycle. A queue can be picked again while it is
  // being updated, through the popped entry's next pointer, so an engine pops one
  // flit a cycle.
  logic [1:0]                 engine_busy;
  logic [1:0][3:0]            engine_fifo;
  logic                       engine_turn;
  logic                       flush_active;
  logic                       flush_request;
  logic [3:0]                 flush_fifo;
  logic [ENTRY_BITS-1:0]      flush_stop;
  logic                       flush_go;
  logic [1:0]                 eligible;
  logic [1:0]                 grant;
  logic                       cancel;
  logic [3:0]                 pick_queue;
  logic [ENTRY_BITS-1:0]      pick_entry;
  logic                       pick_only;
  logic                       popped;
  logic [1:0]                 popped_engine;
  logic [3:0]                 popped_queue;
  logic [ENTRY_BITS-1:0]      popped_entry;
  logic [ENTRY_BITS-1:0]      popped_next;
  logic                       popped_last;
  logic                       popped_only;
  logic                       popped_empties;
  logic [RX_FIFO_IDS-1:0]     queue_single;
  logic                       next_single;
  logic [1:0][ENTRY_BITS-1:0] candidate_entry;
  logic [1:0]                 candidate_only;

  assign popped_next    = entry_next[popped_entry];
  assign popped_last    = entry_last[popped_entry];
  assign popped_empties = popped && popped_only;

  always_comb begin
    for (int fifo = 0; fifo < RX_FIFO_IDS; fifo++) begin
      queue_single[fifo] = queue_head[fifo] == queue_tail[fifo];
    end
  end

  assign next_single = popped_next == queue_tail[popped_queue];

  // Choose among the flush and the engines, the flush first. An engine without a
  // packet starts one only on a queue that the other engine does not own, and never
  // in the cycle in which its last flit arrives.
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      eligible[engine] = pop_valid[engine] && queue_valid[pop_fifo[engine]]
                         && !(popped_empties && popped_queue == pop_fifo[engine])
                         && !(flit_valid[engine] && flit_last);
      if (!engine_busy[engine] && !popped_engine[engine]) begin
        if (engine_busy[1-engine] && engine_fifo[1-engine] == pop_fifo[engine]) begin
          eligible[engine] = 1'b0;
        end
        if (popped_engine[1-engine] && popped_queue == pop_fifo[engine]) begin
          eligible[engine] = 1'b0;
        end
        if (flush_active && flush_fifo == pop_fifo[engine]) begin
          eligible[engine] = 1'b0;
        end
      end
    end
  end

  assign flush_go = flush_active && queue_valid[flush_fifo]
                    && !(popped && popped_queue == flush_fifo)
                    && !(engine_busy[0] && engine_fifo[0] == flush_fifo)
                    && !(engine_busy[1] && engine_fifo[1] == flush_fifo);

  always_comb begin
    grant = 2'b00;
    if (!flush_go) begin
      if (eligible == 2'b11) begin
        grant[engine_turn] = 1'b1;
      end else begin
        grant = eligible;
      end
    end
  end

  // Cancel the pick of an engine whose previous pick was its packet's last flit. The
  // engine learns of that flit only when it arrives, so it keeps asking until then.
  assign cancel    = popped && popped_last && (grant & popped_engine) != 2'b00;
  assign pop_ready = cancel ? 2'b00 : grant;

  // Pick each engine's entry before the grant is known
  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      if (popped && popped_queue == pop_fifo[engine]) begin
        candidate_entry[engine] = popped_next;
        candidate_only[engine]  = next_single;
      end else begin
        candidate_entry[engine] = queue_head[pop_fifo[engine]];
        candidate_only[engine]  = queue_single[pop_fifo[engine]];
      end
    end
  end

  assign pick_queue = flush_go ? flush_fifo : pop_fifo[grant[1]];
  assign pick_entry = flush_go ? queue_head[flush_fifo] : candidate_entry[grant[1]];
  assign pick_only  = flush_go ? queue_single[flush_fifo] : candidate_only[grant[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_turn   <= 1'b0;
      popped        <= 1'b0;
      popped_engine <= 2'b00;
    end else begin
      if (grant != 2'b00) begin
        engine_turn <= grant[0];
      end
      popped        <= flush_go || pop_ready != 2'b00;
      popped_engine <= pop_ready;
    end
  end

  // Note whether the picked entry is the last of its queue while picking it, unless a
  // packet joins that queue in the same cycle
  always_ff @(posedge clk) begin
    popped_queue <= pick_queue;
    popped_entry <= pick_entry;
    popped_only  <= pick_only && !(complete && open_fifo == pick_queue);
  end

  // Own a packet from its first popped flit to its last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 2'b00;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        if (popped_engine[engine]) begin
          engine_busy[engine] <= !popped_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (popped_engine[engine]) begin
        engine_fifo[engine] <= popped_queue;
      end
    end
  end

  // Fill the free list with every entry after reset, one a cycle, each returning a
  // credit. Entries popped in the meantime go first.
  logic                  filling;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic                  release_entry;
  logic [ENTRY_BITS-1:0] release_index;

  assign release_entry = popped || filling;
  assign release_index = popped ? popped_entry : fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling    <= 1'b1;
      fill_entry <= '0;
    end else if (filling && !popped) begin
      filling    <= fill_entry != ENTRY_BITS'(RX_ENTRIES - 1);
      fill_entry <= fill_entry + 1'b1;
    end
  end

  // Free list: allocate at the head, release at the tail
  logic [ENTRY_BITS-1:0] free_head_next;
  logic [7:0]            free_next;
  logic [7:0]            used_next;

  // A cut packet's entries still lead into the free list through their own next
  // pointers, so they are returned by moving the head back to the packet's first entry.
  always_comb begin
    free_head_next = free_head;
    if (release_open) begin
      free_head_next = open_head;
    end else if (store) begin
      if (free_count == 8'd1 && release_entry) begin
        free_head_next = release_index;
      end else begin
        free_head_next = entry_next[free_head];
      end
    end else if (buffer_full && release_entry) begin
      free_head_next = release_index;
    end
  end

  always_comb begin
    free_next = free_count;
    used_next = used;
    if (store) begin
      free_next = free_next - 8'd1;
      used_next = used_next + 8'd1;
    end
    if (release_open) begin
      free_next = free_next + 8'(open_count);
      used_next = used_next - 8'(open_count);
    end
    if (release_entry) begin
      free_next = free_next + 8'd1;
    end
    if (popped) begin
      used_next = used_next - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tail  <= '0;
      free_count <= '0;
      used       <= '0;
    end else begin
      free_count <= free_next;
      used       <= used_next;
      if (release_entry) begin
        free_tail <= release_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_head <= free_head_next;
  end

  // Entry state bank, clocked only when an entry changes
  logic entry_enable;
  logic entry_clk;
  logic join_link;

  assign join_link    = complete && queue_valid[open_fifo]
                        && !(popped_empties && popped_queue == open_fifo);
  assign entry_enable = release_entry || join_link || store;

  huasco_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_enable),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int entry = 0; entry < RX_ENTRIES; entry++) begin
      if (release_entry && free_tail == ENTRY_BITS'(entry)) begin
        entry_next[entry] <= release_index;
      end else if (join_link && queue_tail[open_fifo] == ENTRY_BITS'(entry)) begin
        entry_next[entry] <= complete_head;
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    for (int entry = 0; entry < RX_ENTRIES; entry++) begin
      if (store && free_head == ENTRY_BITS'(entry)) begin
        entry_last[entry]   <= open_left == 3'd1;
        entry_single[entry] <= open_left == 3'd1 && open_odd;
      end
    end
  end

  // Queues of complete packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int fifo = 0; fifo < RX_FIFO_IDS; fifo++) begin
        if (complete && open_fifo == 4'(fifo)) begin
          queue_valid[fifo] <= 1'b1;
        end else if (popped_empties && popped_queue == 4'(fifo)) begin
          queue_valid[fifo] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int fifo = 0; fifo < RX_FIFO_IDS; fifo++) begin
      if (complete && open_fifo == 4'(fifo)
          && (!queue_valid[fifo] || (popped_empties && popped_queue == 4'(fifo)))) begin
        queue_head[fifo] <= complete_head;
      end else if (popped && popped_queue == 4'(fifo) && !popped_empties) begin
        queue_head[fifo] <= popped_next;
      end
      if (complete && open_fifo == 4'(fifo)) begin
        queue_tail[fifo] <= free_head;
      end
    end
  end

  // Buffer halves, low and high words of a flit, read in the update step
  logic read_enable;

  assign read_enable = popped_engine != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 2'b00;
    end else begin
      flit_valid <= popped_engine;
    end
  end

  always_ff @(posedge clk) begin
    flit_last   <= popped_last;
    flit_single <= entry_single[popped_entry];
  end

  huasco_sram_rf128 u_buffer_low (
    .clk           (clk),
    .read          (read_enable),
    .read_address  (popped_entry),
    .read_data     (flit_data[63:0]),
    .write         (store),
    .write_address (free_head),
    .write_data    (in_flit[63:0]),
    .write_mask    ('1)
  );

  huasco_sram_rf128 u_buffer_high (
    .clk           (clk),
    .read          (read_enable),
    .read_address  (popped_entry),
    .read_data     (flit_data[127:64]),
    .write         (store),
    .write_address (free_head),
    .write_data    (in_flit[127:64]),
    .write_mask    ('1)
  );

  // Configuration flits wait in a queue as deep as their credits
  localparam int CONFIG_BITS = $clog2(CONFIG_CREDITS);

  logic [CONFIG_CREDITS-1:0] config_head;
  logic [63:0]               config_body [CONFIG_CREDITS];
  logic [CONFIG_BITS-1:0]    config_write;
  logic [CONFIG_BITS-1:0]    config_read;
  logic [CONFIG_BITS:0]      config_count;
  logic                      config_push;
  logic                      config_pop;
  logic                      config_stall;
  logic                      config_is_head;
  logic [63:0]               config_word;

  assign config_push = in_valid && in_class == CLASS_CONFIG
                       && config_count != (CONFIG_BITS+1)'(CONFIG_CREDITS);

  // Keep the upper half of a header and the lower half of a payload flit
  for (genvar slot = 0; slot < CONFIG_CREDITS; slot++) begin : g_config
    logic        slot_clk;
    logic        head;
    logic [63:0] body;

    huasco_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (config_push && config_write == CONFIG_BITS'(slot)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      head <= in_head;
      body <= in_head ? in_flit[127:64] : in_flit[63:0];
    end

    assign config_head[slot] = head;
    assign config_body[slot] = body;
  end

  assign config_is_head = config_head[config_read];
  assign config_word    = config_body[config_read];

  // Header fields, in the upper half of the flit
  logic [3:0] config_kind;
  logic [6:0] config_source;
  logic [3:0] config_target;
  logic [7:0] config_length;
  logic [7:0] config_address;
  logic [6:0] config_tile_id;

  assign config_kind    = config_word[63:60];
  assign config_source  = config_word[52:46];
  assign config_target  = config_word[45:42];
  assign config_length  = config_word[41:34];
  assign config_address = config_word[31:24];
  assign config_tile_id = config_word[23:17];

  // Hold a status request until the previous reply has gone, and a flush until the
  // previous flush is done. The request just issued counts as pending, because
  // status_pending rises one cycle after it.
  assign config_stall = config_is_head
                        && ((config_kind == KIND_STATUS_REQ && (status_pending || status_request))
                            || (config_kind == KIND_FLUSH && (flush_active || flush_request)));
  assign config_pop   = config_count != '0 && !config_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_write <= '0;
      config_read  <= '0;
      config_count <= '0;
    end else begin
      if (config_push) begin
        config_write <= config_write + 1'b1;
      end
      if (config_pop) begin
        config_read <= config_read + 1'b1;
      end
      config_count <= config_count + (CONFIG_BITS+1)'(config_push) - (CONFIG_BITS+1)'(config_pop);
    end
  end

  // Decode configuration packets
  logic       decode_head;
  logic       decode_payload;
  logic [7:0] load_left;
  logic [7:0] load_address;
  logic       load_core;

  assign decode_head    = config_pop && config_is_head;
  assign decode_payload = config_pop && !config_is_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_left <= '0;
    end else if (decode_head) begin
      load_left <= config_kind == KIND_INSTR_LOAD ? config_length : 8'd0;
    end else if (decode_payload && load_left != 8'd0) begin
      load_left <= load_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_head) begin
      load_address <= config_address;
      load_core    <= config_target[0];
    end else if (decode_payload) begin
      load_address <= load_address + 8'd1;
    end
  end

  // Register the decoded actions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      imem_write     <= 2'b00;
      start          <= 2'b00;
      halt           <= 2'b00;
      tile_id_write  <= 1'b0;
      status_request <= 1'b0;
    end else begin
      imem_write     <= 2'b00;
      start          <= 2'b00;
      halt           <= 2'b00;
      tile_id_write  <= decode_head && config_kind == KIND_TILE_ID;
      status_request <= decode_head && config_kind == KIND_STATUS_REQ;
      if (decode_payload && load_left != 8'd0) begin
        imem_write[load_core] <= 1'b1;
      end
      if (decode_head && config_kind == KIND_START) begin
        start[config_target[0]] <= 1'b1;
      end
      if (decode_head && config_kind == KIND_HALT) begin
        halt[config_target[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_payload && load_left != 8'd0) begin
      imem_address <= load_address;
      imem_data    <= config_word;
    end
    if (decode_head) begin
      start_pc         <= config_address;
      tile_id_value    <= config_tile_id;
      status_requester <= config_source;
    end
  end

  // Flush the packets queued for a FIFO ID, starting the cycle after the flush is
  // decoded. The queue's tail marks the last packet to free, and engines start no
  // packet of that ID until it has been freed.
  logic flush_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= decode_head && config_kind == KIND_FLUSH;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_head && config_kind == KIND_FLUSH) begin
      flush_fifo <= config_target;
    end
  end

  assign flush_start = flush_request && queue_valid[flush_fifo]
                       && !(popped_empties && popped_queue == flush_fifo);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
    end else if (popped && popped_entry == flush_stop) begin
      flush_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_stop <= queue_tail[flush_fifo];
    end
  end

  // Return credits, one a cycle on each bit
  logic [7:0] data_owed;
  logic [2:0] config_owed;
  logic [7:0] data_returned;

  always_comb begin
    data_returned = 8'd0;
    if (data_head || skipped) begin
      data_returned = data_returned + 8'd1;
    end
    if (release_open) begin
      data_returned = data_returned + 8'(open_count);
    end
    if (release_entry) begin
      data_returned = data_returned + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_owed     <= '0;
      config_owed   <= 3'(CONFIG_CREDITS);
      net_rx_credit <= 2'b00;
    end else begin
      data_owed        <= data_owed + data_returned - 8'(data_owed != 8'd0);
      config_owed      <= config_owed + 3'(config_pop) - 3'(config_owed != 3'd0);
      net_rx_credit[0] <= data_owed != 8'd0;
      net_rx_credit[1] <= config_owed != 3'd0;
    end
  end

  // Count cut packets and overflowed flits, saturating
  logic [1:0] cuts;

  assign cuts = 2'(cut_open) + 2'(data_head && !header_good) + 2'(stray);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_packets    <= '0;
      overflow_flits <= '0;
    end else begin
      if (cut_packets > 8'd255 - 8'(cuts)) begin
        cut_packets <= 8'd255;
      end else begin
        cut_packets <= cut_packets + 8'(cuts);
      end
      if (overflow && overflow_flits != 8'd255) begin
        overflow_flits <= overflow_flits + 8'd1;
      end
    end
  end

  assign occupancy = used;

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
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off) used <= 8'(RX_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    filling || used + free_count == 8'(RX_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    data_owed <= 8'(RX_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    config_owed <= 3'(CONFIG_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    config_count <= (CONFIG_BITS+1)'(CONFIG_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off) !(release_open && store));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(flush_go && grant != 2'b00));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !popped || queue_valid[popped_queue]);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !popped || popped_only == (popped_entry == queue_tail[popped_queue]));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(engine_busy == 2'b11 && engine_fifo[0] == engine_fifo[1]));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(grant[0] && engine_busy[0]) || pop_fifo[0] == engine_fifo[0]);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(grant[1] && engine_busy[1]) || pop_fifo[1] == engine_fifo[1]);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(flush_go && popped && popped_queue == flush_fifo));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(pop_ready != 2'b00 && popped_empties && pick_queue == popped_queue));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(pop_ready[0] && popped_engine[0]) || pop_fifo[0] == popped_queue);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(pop_ready[1] && popped_engine[1]) || pop_fifo[1] == popped_queue);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(popped && popped_engine == 2'b00) || flush_active);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !join_link || queue_tail[open_fifo] != free_tail);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !(popped && free_count != 8'd0) || popped_entry != free_tail);

endmodule
