`timescale 1ns/1ps

module taimen_mbx_tb;
  import mbx_pkg::*;
  import mbx_reference::*;
  import mbx_tb_checker::*;
  import mbx_tb_traffic::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.37;
  localparam int COPY_PCLK = 24;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real SHIFT_INPUT_DELAY = 4.0;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [CORES-1:0] inj_valid;
  logic [CORES*DATA_W-1:0] inj_data;
  logic [CORES*CORE_W-1:0] inj_receiver;
  logic [CORES*SLOT_W-1:0] inj_slot;
  logic [CORES*WORD_W-1:0] inj_word;
  logic [CORES-1:0] inj_last;
  logic [CORES-1:0] inj_ready;
  logic [CORES*BANKS-1:0] inj_credit;
  logic [CORES-1:0] cons_valid;
  logic [CORES*DATA_W-1:0] cons_data;
  logic [CORES*CORE_W-1:0] cons_sender;
  logic [CORES*SLOT_W-1:0] cons_slot;
  logic [CORES*WORD_W-1:0] cons_word;
  logic [CORES-1:0] cons_last;
  logic [CORES-1:0] cons_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  taimen_mbx dut (.*);

  // the clock of the APB domain: pclk, or clk in test mode
  logic apb_clock;

  mbx_tb_apb u_apb (
    .pclk(apb_clock),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // bench state
  real period_ns;
  string test_name;
  bit test_mode;
  longint cycle;
  longint watchdog_cycles;
  int reset_low_edges;
  int reset_high_edges;
  bit core_checks;
  bit copy_blocked;
  bit traffic_on;
  bit [CORES-1:0] offer_valid_q;
  bit [CORES-1:0] clear_sequence_sent;
  bit [CORES-1:0] clear_drop_sent;
  longint last_write_edge;
  offer_t offer_q [CORES];
  event cycle_done;

  mbx_model model;
  mbx_registers registers;
  scoreboard check;
  traffic gen;

  // The test-mode run clocks clk at the shift rate whatever +period_ns says, since the shift
  // constraints are the only ones that hold with scan_mode high.
  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    test_mode = test_name == "apb_test_mode";
    if (test_mode) period_ns = SHIFT_PERIOD;
  endfunction

  // clocks
  initial begin
    read_options();
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      if (test_mode) apb_clock = clk;
    end
  end

  // pclk stays low in test mode
  initial begin
    read_options();
    pclk = 0;
    apb_clock = 0;
    if (!test_mode) begin
      #(PCLK_PHASE);
      forever begin
        #(PCLK_PERIOD / 2.0) pclk = ~pclk;
        apb_clock = pclk;
      end
    end
  end

  // inputs before the first edge
  initial begin
    read_options();
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    scan_mode = test_mode;
    scan_in = '0;
    inj_valid = '0;
    inj_data = '0;
    inj_receiver = '0;
    inj_slot = '0;
    inj_word = '0;
    inj_last = '0;
    cons_ready = '0;
    cycle = 0;
    watchdog_cycles = 30000;
    reset_low_edges = 0;
    reset_high_edges = 0;
    core_checks = 0;
    copy_blocked = 0;
    traffic_on = 0;
    offer_valid_q = '0;
    clear_sequence_sent = '0;
    clear_drop_sent = '0;
    last_write_edge = 0;
    model = new();
    registers = new();
    check = new(model);
    gen = new(model);
  end

  // core domain, sampled at each edge
  always @(posedge clk) begin
    bit done;
    int done_slot;

    cycle++;

    // The functional constraints cut setup into every scan data input, which is sound only while
    // both scan controls stay low. The test-mode run holds scan_mode high from before the first edge.
    assert (scan_en === 1'b0 && scan_mode === test_mode)
      else fail($sformatf("scan_en %b scan_mode %b in a %s run", scan_en, scan_mode, test_mode ? "test-mode" : "functional"));

    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
      reset_low_edges = 0;
    end

    if (core_checks) begin
      check.begin_cycle(cycle, inj_ready, inj_credit, cons_ready);

      // a core reset stops injection and consumes from its fourth edge
      if (reset_low_edges >= 4 && inj_ready !== '0) begin
        fail($sformatf("inj_ready %h at clk edge %0d of a core reset", inj_ready, reset_low_edges));
      end
      if (reset_low_edges >= 4 && cons_valid !== '0) begin
        fail($sformatf("cons_valid %h at clk edge %0d of a core reset", cons_valid, reset_low_edges));
      end
      if (reset_low_edges >= 5 && inj_credit !== '0) begin
        fail($sformatf("inj_credit %h at clk edge %0d of a core reset", inj_credit, reset_low_edges));
      end
      if (reset_high_edges >= 1 && reset_high_edges <= 4 && (inj_ready !== '0 || inj_credit !== '0)) begin
        fail($sformatf("inj_ready %h inj_credit %h at clk edge %0d after a core reset, before any configuration copy",
                       inj_ready, inj_credit, reset_high_edges));
      end
      if (copy_blocked && reset_low_edges == 0 && (inj_ready !== '0 || inj_credit !== '0)) begin
        fail($sformatf("inj_ready %h inj_credit %h after a core reset while the APB domain is in reset", inj_ready, inj_credit));
      end
      if ($isunknown(inj_ready) || $isunknown(inj_credit) || $isunknown(cons_valid)) begin
        fail("unknown bits on inj_ready, inj_credit or cons_valid after reset");
      end

      check.apply_arrivals();
      if (reset_low_edges < 4) begin
        for (int r = 0; r < CORES; r++) begin
          check.observe_consume(r, cons_valid[r], cons_data[r * DATA_W +: DATA_W], int'(cons_sender[r * CORE_W +: CORE_W]),
                                int'(cons_slot[r * SLOT_W +: SLOT_W]), int'(cons_word[r * WORD_W +: WORD_W]),
                                cons_last[r], done, done_slot);
          if (cons_valid[r] && cons_ready[r]) gen.word_taken(r);
          if (done) gen.release_slot(r, done_slot);
        end
      end
      if (reset_low_edges < 4) begin
        for (int s = 0; s < CORES; s++) begin
          if (offer_valid_q[s] && inj_valid[s] && inj_ready[s]) begin
            check.accept(s, offer_q[s]);
            gen.pop(s);
          end
        end
      end

      // model reset after the last allowed transfer
      if (reset_low_edges == 3) begin
        check.core_reset();
        gen.core_reset();
      end
      check.end_cycle();
    end

    if (traffic_on) gen.plan(cycle);
    for (int s = 0; s < CORES; s++) begin
      offer_valid_q[s] = traffic_on && gen.offer_valid[s];
      offer_q[s] = gen.offer[s];
      inj_valid[s] <= offer_valid_q[s];
      inj_data[s * DATA_W +: DATA_W] <= offer_q[s].data;
      inj_receiver[s * CORE_W +: CORE_W] <= CORE_W'(offer_q[s].receiver);
      inj_slot[s * SLOT_W +: SLOT_W] <= SLOT_W'(offer_q[s].slot);
      inj_word[s * WORD_W +: WORD_W] <= WORD_W'(offer_q[s].word);
      inj_last[s] <= offer_q[s].last;
      cons_ready[s] <= traffic_on && gen.ready[s];
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (error_count > ERROR_PRINT_LIMIT) finish_run();
    -> cycle_done;
  end

  task automatic finish_run();
    check.report();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // reset inputs change away from the rising edges
  task automatic after_clk_edge();
    @(posedge clk);
    #(period_ns * 0.4);
  endtask

  task automatic after_apb_edge();
    @(posedge apb_clock);
    #(PCLK_PERIOD * 0.3);
  endtask

  function automatic int copy_cycles();
    return int'($ceil(COPY_PCLK * PCLK_PERIOD / period_ns)) + 2;
  endfunction

  function automatic bit [CORES*BANKS-1:0] credit_mask(bit [CORES-1:0] senders);
    bit [CORES*BANKS-1:0] mask = '0;
    for (int s = 0; s < CORES; s++) mask[s * BANKS +: BANKS] = senders[s] ? '1 : '0;
    return mask;
  endfunction

  // configuration copy after a reset
  task automatic wait_configured(string what);
    int waited = 0;
    bit [CORES-1:0] enabled = registers.enable;
    while (!((inj_ready & enabled) == enabled && (inj_credit & credit_mask(enabled)) == credit_mask(enabled))) begin
      wait_cycles(1);
      waited++;
      if (waited > copy_cycles()) begin
        fail($sformatf("%s: inj_ready %h inj_credit %h after %0d cycles, the configuration copy is late",
                       what, inj_ready, inj_credit, waited));
        break;
      end
    end
    check.core_enable |= registers.enable;
    check.core_limit = registers.limit;
    if (check.limit_high_water < registers.limit) check.limit_high_water = registers.limit;
    check.config_known = 1;
  endtask

  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    repeat (8) @(posedge clk);
    repeat (6) @(posedge apb_clock);
    after_apb_edge();
    presetn = 1;
    last_write_edge = u_apb.edges;
    after_clk_edge();
    rst_n = 1;
    core_checks = 1;
    traffic_on = 1;
    u_apb.start_checking();
    wait_configured("power-on reset");
    check.limit_high_water = registers.limit;
  endtask

  // apb accesses checked against the register model
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data,
                            input bit back_to_back = 0);
    bit error;
    longint done_edge;
    logic [11:0] word_address = address;
    string kind = write ? "write" : "read";
    u_apb.transfer(write, address, value, data, error, done_edge, back_to_back);
    if (error != !registers.mapped(word_address)) begin
      fail($sformatf("APB %s of %h: pslverr %0b", kind, address, error));
    end
    if (!write && error && data !== '0) fail($sformatf("APB read of unmapped %h returned %h", address, data));
    if (write && !error) begin
      registers.write(word_address, value);

      // until the copy is known to be loaded, either value may be in use on the core side
      if (word_address == ADDR_ENABLE) check.core_enable |= registers.enable;
      if (word_address == ADDR_ERROR_SEQUENCE) clear_sequence_sent |= value[CORES-1:0];
      if (word_address == ADDR_ERROR_DROP) clear_drop_sent |= value[CORES-1:0];
      if (registers.marks_copy(word_address)) begin
        last_write_edge = done_edge;
        if (word_address == ADDR_CREDIT_LIMIT && registers.limit > check.limit_high_water) begin
          check.limit_high_water = registers.limit;
        end
      end
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit back_to_back = 0);
    logic [31:0] data;
    apb_access(1, address, value, data, back_to_back);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, '0, data);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // configuration copy done
  task automatic apb_settle();
    logic [31:0] status;
    longint done_edge;
    bit error;
    forever begin
      u_apb.transfer(0, ADDR_STATUS, '0, status, error, done_edge);
      if (!status[0]) break;
      if (done_edge > last_write_edge + COPY_PCLK + 3) begin
        fail($sformatf("STATUS %h more than %0d pclk cycles after the last configuration write", status, COPY_PCLK));
        break;
      end
    end
    if (rst_n && !status[1]) fail($sformatf("STATUS %h: no valid copy on the core side after a copy", status));
    check.core_enable = registers.enable;
    check.core_limit = registers.limit;
    model.clear_errors(clear_sequence_sent, clear_drop_sent);
    clear_sequence_sent = '0;
    clear_drop_sent = '0;
  endtask

  task automatic apb_configure(logic [11:0] address, logic [31:0] value);
    apb_write(address, value);
    apb_settle();
  endtask

  // error registers against the model
  task automatic check_error_registers(string where);
    logic [31:0] data;
    wait_cycles(8);
    apb_read(ADDR_ERROR_SEQUENCE, data);
    if (data !== {16'h0, model.sticky_sequence}) begin
      fail($sformatf("%s: ERROR_SEQUENCE %h, expected %h", where, data, model.sticky_sequence));
    end
    apb_read(ADDR_ERROR_DROP, data);
    if (data !== {16'h0, model.sticky_drop}) begin
      fail($sformatf("%s: ERROR_DROP %h, expected %h", where, data, model.sticky_drop));
    end
  endtask

  task automatic clear_error_registers();
    apb_write(ADDR_ERROR_DROP, 32'hFFFF);
    apb_write(ADDR_ERROR_SEQUENCE, 32'hFFFF);
    apb_settle();
  endtask

  function automatic bit settled();
    if (!gen.idle() || check.arrivals.size() != 0) return 0;
    for (int r = 0; r < CORES; r++) begin
      if (!model.receiver_idle(r)) return 0;
    end
    return model.open_slots() == 0;
  endfunction

  // drain and idle checks
  task automatic drain(string where, int timeout = 3000);
    int waited = 0;
    gen.stop_generators();
    for (int i = 0; i < CORES; i++) begin
      gen.valid_percent[i] = 100;
      gen.valid_period[i] = 0;
      gen.ready_percent[i] = 100;
    end
    while (!settled()) begin
      wait_cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles", where, timeout));
        for (int s = 0; s < CORES; s++) begin
          if (gen.queue[s].size() != 0) $display("  sender %0d: %0d stores not accepted", s, gen.queue[s].size());
        end
        for (int r = 0; r < CORES; r++) begin
          if (!model.receiver_idle(r)) $display("  receiver %0d: %0d words never presented", r, model.words_waiting(r));
        end
        $display("  %0d slots open or complete, inj_ready %h, inj_credit %h", model.open_slots(), inj_ready, inj_credit);
        finish_run();
      end
    end
    wait_cycles(48);
    check.check_drained(cons_valid);
  endtask

  // messages for a count of stores
  task automatic queue_stores(int s, int receiver, int count);
    int slot;
    int length;
    while (count > 0) begin
      length = count < WORDS ? count : WORDS;
      slot = gen.free_slot(receiver);
      if (slot < 0) begin
        fail($sformatf("no free slot at receiver %0d", receiver));
        return;
      end
      gen.message(s, receiver, slot, length);
      count -= length;
    end
  endtask

  function automatic bit queues_empty(bit [CORES-1:0] senders);
    for (int s = 0; s < CORES; s++) begin
      if (senders[s] && gen.queue[s].size() != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_accepted(string where, int timeout = 4000, bit [CORES-1:0] senders = '1);
    int waited = 0;
    while (senders == '1 ? !gen.idle() : !queues_empty(senders)) begin
      wait_cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: stores not accepted after %0d cycles, inj_ready %h, inj_credit %h", where, timeout, inj_ready, inj_credit));
        finish_run();
      end
    end
  endtask

  // Every counter must be exactly zero, so CREDIT_LIMIT-1 stores per bank leave inj_credit high and one
  // more store takes the last credit.
  task automatic credit_audit(string where);
    int limit = check.core_limit;
    check.store_latency_on = 0;
    for (int r = 0; r < CORES; r++) gen.ready_percent[r] = 0;
    for (int s = 0; s < CORES; s++) begin
      if (!check.core_enable[s]) continue;
      for (int b = 0; b < BANKS; b++) queue_stores(s, b * CORES_PER_BANK + (s % CORES_PER_BANK), limit - 1);
    end
    wait_accepted(where);
    wait_cycles(48);
    if (inj_credit !== credit_mask('1)) begin
      fail($sformatf("%s: inj_credit %h with CREDIT_LIMIT-1 stores outstanding per bank", where, inj_credit));
    end
    for (int s = 0; s < CORES; s++) begin
      if (!check.core_enable[s]) continue;
      for (int b = 0; b < BANKS; b++) queue_stores(s, b * CORES_PER_BANK + ((s + 1) % CORES_PER_BANK), 1);
    end
    wait_accepted(where);
    wait_cycles(48);
    if (inj_credit !== ~credit_mask(check.core_enable)) begin
      fail($sformatf("%s: inj_credit %h with CREDIT_LIMIT stores outstanding per bank", where, inj_credit));
    end
    drain(where);
    check.store_latency_on = 1;
  endtask

  task automatic finish_test();
    drain({test_name, " end"});
    credit_audit({test_name, " credit audit"});
    check_error_registers({test_name, " end"});
    finish_run();
  endtask

  // four streams into four banks
  task automatic test_workload();
    int senders [4] = '{5, 10, 15, 0};
    int receivers [4] = '{1, 6, 11, 12};
    longint first;
    longint accepted;
    int window = 1200;
    real rate;

    for (int i = 0; i < 4; i++) begin
      gen.start(senders[i], 16'(1) << receivers[i], WORDS, WORDS);
    end
    wait_cycles(300);

    first = 0;
    for (int s = 0; s < CORES; s++) first += check.accepted_by_sender[s];
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    accepted = -first;
    for (int s = 0; s < CORES; s++) accepted += check.accepted_by_sender[s];
    rate = real'(accepted) / real'(window);
    $display("FIGURE stores_per_cycle %0.2f", rate);
    if (rate < 3.995) fail($sformatf("workload: %0.3f stores per cycle, 4.00 required", rate));
    for (int i = 0; i < 4; i++) begin
      if (check.consumed_by_receiver[receivers[i]] * 100 < check.accepted_by_receiver[receivers[i]] * 95) begin
        fail($sformatf("workload: receiver %0d consumed %0d of %0d words", receivers[i],
                       check.consumed_by_receiver[receivers[i]], check.accepted_by_receiver[receivers[i]]));
      end
    end
    if (check.store_checked < 4 * (window / WORDS) * 9 / 10) begin
      fail($sformatf("workload: only %0d messages met the store latency check", check.store_checked));
    end
  endtask

  task automatic start_random(bit [CORES-1:0] senders, bit [CORES-1:0] receivers, int low, int high,
                              int valid_percent, int ready_percent);
    for (int i = 0; i < CORES; i++) begin
      gen.valid_percent[i] = valid_percent;
      gen.ready_percent[i] = ready_percent;
      if (senders[i]) gen.start(i, receivers, low, high);
    end
  endtask

  function automatic longint consumed(int r);
    return check.consumed_by_receiver[r];
  endfunction

  // stream rate per receiver
  task automatic measure_streams(string where, int senders [4], int receivers [4], int window, real least);
    longint start_count [4];
    real rate;
    for (int i = 0; i < 4; i++) start_count[i] = consumed(receivers[i]);
    wait_cycles(window);
    for (int i = 0; i < 4; i++) begin
      rate = real'(consumed(receivers[i]) - start_count[i]) / real'(window);
      $display("%s: receiver %0d takes %0.3f words per cycle from sender %0d", where, receivers[i], rate, senders[i]);
      if (rate < least) fail($sformatf("%s: receiver %0d takes %0.3f words per cycle, at least %0.2f expected",
                                       where, receivers[i], rate, least));
    end
  endtask

  task automatic start_consume_log(int r);
    check.consume_log[r].delete();
    check.consume_slots[r].delete();
    check.logging[r] = 1;
  endtask

  // consume handshakes of one receiver, counted from the edge of the first store
  task automatic expect_consume_edges(string where, int r, longint start, int expected [$]);
    bit same = check.consume_log[r].size() == expected.size();
    string seen = "";
    string wanted = "";
    check.logging[r] = 0;
    foreach (expected[i]) begin
      if (same && check.consume_log[r][i] - start != expected[i]) same = 0;
    end
    if (!same) begin
      foreach (check.consume_log[r][i]) seen = {seen, $sformatf(" %0d", check.consume_log[r][i] - start)};
      foreach (expected[i]) wanted = {wanted, $sformatf(" %0d", expected[i])};
      fail($sformatf("%s: receiver %0d took words at edges%s, expected%s", where, r, seen, wanted));
    end
  endtask

  task automatic expect_consume_slots(string where, int r, int expected [$]);
    if (check.consume_slots[r] != expected) begin
      fail($sformatf("%s: receiver %0d presented slots %p, expected %p", where, r, check.consume_slots[r], expected));
    end
  endtask

  function automatic int reserve_slot(int receiver);
    int slot = gen.free_slot(receiver);
    gen.reserved[receiver][slot] = 1;
    return slot;
  endfunction

  // one sender's messages back to back, one store accepted at every edge from the first
  task automatic back_to_back(int sender, int receiver, int lengths [$], longint first);
    longint next = first;
    int slot;
    foreach (lengths[m]) begin
      slot = reserve_slot(receiver);
      for (int w = 0; w < lengths[m]; w++) begin
        store(sender, receiver, slot, w, w == lengths[m] - 1, next);
        next++;
      end
    end
  endtask

  // One receiver in each bank, each at another core position, runs a case of the pipeline model at once.
  // Sender b feeds receiver 5b, so the four streams never meet in the switch.
  task automatic stream_in_every_bank(string where, int lengths [$], int expected [$]);
    longint first = cycle + 4;
    for (int b = 0; b < BANKS; b++) begin
      start_consume_log(5 * b);
      back_to_back(b, 5 * b, lengths, first);
    end
    drain(where);
    for (int b = 0; b < BANKS; b++) expect_consume_edges(where, 5 * b, first, expected);
  endtask

  // tests/cases/model_consume_streaming.txt
  task automatic case_consume_streaming();
    int lengths [$] = '{2, 4, 1, 1, 1, 1, 1};
    int expected [$] = '{9, 10, 13, 14, 15, 16, 17, 18, 19, 20, 21};
    stream_in_every_bank("consume streaming", lengths, expected);
  endtask

  // tests/cases/model_write_queue_depth.txt
  task automatic case_write_queue_depth();
    int lengths [$] = '{2, 2, 1};
    int expected [$] = '{9, 10, 11, 12, 13};
    stream_in_every_bank("write queue depth", lengths, expected);
  endtask

  // tests/cases/model_word0_macro_stream.txt
  task automatic case_word0_macro_stream();
    int lengths [$] = '{1, 2, 1, 2, 1, 1, 1, 1, 1, 2, 1, 1, 1, 1, 2, 1, 1, 1, 4, 3, 1, 1, 1};
    int expected [$];
    for (int e = 8; e <= 42; e++) begin
      if (!(e inside {9, 31, 32})) expected.push_back(e);
    end
    stream_in_every_bank("word 0 macro stream", lengths, expected);
  endtask

  // tests/cases/model_interleaved_writes_win.txt
  task automatic case_interleaved_writes_win();
    int expected [$] = '{11, 12, 13, 14, 15, 16, 17};
    int order [$];
    int a = reserve_slot(0);
    int b = reserve_slot(0);
    int c = reserve_slot(0);
    longint first = cycle + 4;
    start_consume_log(0);
    store(0, 0, a, 0, 0, first);
    store(0, 0, a, 1, 0, first + 1);
    store(1, 0, b, 0, 0, first + 2);
    store(0, 0, a, 2, 1, first + 3);
    store(0, 0, c, 0, 1, first + 5);
    store(1, 0, b, 1, 0, first + 6);
    store(1, 0, b, 2, 1, first + 7);
    drain("interleaved writes");
    expect_consume_edges("interleaved writes", 0, first, expected);
    order = '{a, a, a, c, b, b, b};
    expect_consume_slots("interleaved writes", 0, order);
  endtask

  // tests/cases/model_read_after_queued_write.txt
  task automatic case_read_after_queued_write();
    int expected [$] = '{9, 10, 12, 13, 14};
    int order [$];
    int a = reserve_slot(0);
    int b = reserve_slot(0);
    int c = reserve_slot(0);
    longint first = cycle + 4;
    start_consume_log(0);
    store(0, 0, a, 0, 0, first);
    store(0, 0, a, 1, 1, first + 1);
    store(0, 0, b, 0, 0, first + 2);
    store(1, 0, c, 0, 1, first + 3);
    store(0, 0, b, 1, 1, first + 5);
    drain("read after a queued write");
    expect_consume_edges("read after a queued write", 0, first, expected);
    order = '{a, a, c, b, b};
    expect_consume_slots("read after a queued write", 0, order);
  endtask

  // tests/cases/model_two_sender_full_rate.txt, with senders 2b and 2b+1 into receiver 5b of every bank
  task automatic case_two_sender_full_rate(int even_length, int odd_length, int last_edge);
    string where = $sformatf("two senders at full rate, %0d and %0d words", even_length, odd_length);
    int length [2] = '{even_length, odd_length};
    int slot [BANKS][2];
    int r;
    longint first = cycle + 4;
    for (int b = 0; b < BANKS; b++) start_consume_log(5 * b);
    for (int k = 0; k < 60; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < 2; s++) begin
          if (k % length[s] == 0) slot[b][s] = reserve_slot(5 * b);
          store(2 * b + s, 5 * b, slot[b][s], k % length[s], k % length[s] == length[s] - 1, first + 2 * k + s);
        end
      end
    end
    drain(where);
    for (int b = 0; b < BANKS; b++) begin
      r = 5 * b;
      check.logging[r] = 0;
      if (check.consume_log[r].size() != 120 || check.consume_log[r][$] - first != last_edge) begin
        fail($sformatf("%s: receiver %0d took %0d words, the last at edge %0d, expected 120 words and edge %0d", where,
                       r, check.consume_log[r].size(), check.consume_log[r][$] - first, last_edge));
      end
    end
  endtask

  // single-word streams and random traffic
  task automatic test_single_word();
    int senders [4] = '{2, 7, 8, 13};
    int receivers [4] = '{3, 4, 9, 14};

    // counterexamples of the bank pipeline model
    case_word0_macro_stream();
    case_consume_streaming();
    case_write_queue_depth();

    for (int i = 0; i < 4; i++) gen.start(senders[i], 16'(1) << receivers[i], 1, 1);
    wait_cycles(200);
    measure_streams("single words", senders, receivers, 600, 0.98);
    drain("single-word streams");

    gen.default_pacing();
    start_random('1, '1, 1, 1, 50, 70);
    wait_cycles(1000);
  endtask

  task automatic test_odd_lengths();
    int senders [4] = '{1, 6, 11, 12};
    int receivers [4] = '{2, 7, 8, 13};
    for (int i = 0; i < 4; i++) begin
      gen.odd_only[senders[i]] = 1;
      gen.start(senders[i], 16'(1) << receivers[i], 1, WORDS);
    end
    wait_cycles(200);
    measure_streams("odd lengths", senders, receivers, 500, 0.97);
    drain("odd-length streams");

    for (int i = 0; i < 4; i++) gen.start(senders[i], 16'(1) << receivers[i], 3, 3);
    wait_cycles(150);
    measure_streams("three words", senders, receivers, 400, 0.97);
    drain("three-word streams");

    gen.default_pacing();
    for (int i = 0; i < CORES; i++) gen.odd_only[i] = 1;
    start_random('1, '1, 1, WORDS, 60, 75);
    wait_cycles(1000);
  endtask

  task automatic test_mixed();
    start_random('1, '1, 1, WORDS, 60, 60);
    wait_cycles(1200);

    // receivers of bank 1 stop taking words for a while
    for (int r = 4; r < 8; r++) gen.ready_percent[r] = 0;
    wait_cycles(400);
    for (int r = 4; r < 8; r++) gen.ready_percent[r] = 60;
    wait_cycles(600);

    for (int i = 0; i < CORES; i++) begin
      gen.valid_percent[i] = 100;
      gen.ready_percent[i] = 90;
    end
    wait_cycles(600);
  endtask

  // senders taking turns into one receiver
  task automatic interleave(string where, int group, int window);
    longint start_count [CORES];
    longint peak_first [CORES];
    longint peak_second [CORES];
    int backlog;
    real rate;
    bit [CORES-1:0] receivers = '0;

    for (int b = 0; b < BANKS; b++) begin
      int r = b * CORES_PER_BANK + group - 1;
      receivers[r] = 1;
      for (int k = 0; k < group; k++) begin
        int sender = b + BANKS * k;
        gen.valid_period[sender] = group;
        gen.valid_phase[sender] = k;
        gen.start(sender, 16'(1) << r, WORDS, WORDS);
      end
    end
    wait_cycles(150);

    for (int r = 0; r < CORES; r++) begin
      start_count[r] = consumed(r);
      peak_first[r] = 0;
      peak_second[r] = 0;
    end
    for (int c = 0; c < window; c++) begin
      wait_cycles(1);
      for (int r = 0; r < CORES; r++) begin
        if (!receivers[r]) continue;
        backlog = int'(check.accepted_by_receiver[r] - check.consumed_by_receiver[r]);
        if (c < window / 2 && backlog > peak_first[r]) peak_first[r] = backlog;
        if (c >= window / 2 && backlog > peak_second[r]) peak_second[r] = backlog;
      end
    end
    for (int r = 0; r < CORES; r++) begin
      if (!receivers[r]) continue;
      rate = real'(consumed(r) - start_count[r]) / real'(window);
      $display("%s: receiver %0d takes %0.3f words per cycle, backlog peaks %0d then %0d words",
               where, r, rate, peak_first[r], peak_second[r]);
      if (rate < 0.98) fail($sformatf("%s: receiver %0d takes %0.3f words per cycle", where, r, rate));
      if (peak_second[r] > peak_first[r] + 2 || peak_second[r] > 4 * WORDS + 16) begin
        fail($sformatf("%s: receiver %0d backlog grows from %0d to %0d words", where, r, peak_first[r], peak_second[r]));
      end
    end
    drain(where);
  endtask

  task automatic test_interleaved();
    // counterexamples of the bank pipeline model
    case_interleaved_writes_win();
    case_read_after_queued_write();
    case_two_sender_full_rate(3, 4, 133);
    case_two_sender_full_rate(2, 3, 131);

    interleave("two senders per receiver", 2, 700);
    gen.default_pacing();
    interleave("four senders per receiver", 4, 600);
  endtask

  // round-robin share of one bank
  task automatic share(string where, bit [CORES-1:0] receivers, int ready_percent, int window);
    longint start_count [CORES];
    longint total = 0;
    longint least = -1;
    real rate;
    start_random('1, receivers, 1, WORDS, 100, ready_percent);
    wait_cycles(300);
    for (int s = 0; s < CORES; s++) start_count[s] = check.accepted_by_sender[s];
    wait_cycles(window);
    for (int s = 0; s < CORES; s++) begin
      start_count[s] = check.accepted_by_sender[s] - start_count[s];
      total += start_count[s];
      if (least < 0 || start_count[s] < least) least = start_count[s];
    end
    rate = real'(total) / real'(window);
    $display("%s: %0.3f stores per cycle, fewest %0d and mean %0.1f stores per sender", where, rate, least,
             real'(total) / CORES);
    if (rate < 0.95) fail($sformatf("%s: %0.3f stores per cycle into one bank", where, rate));
    if (least * CORES * 2 < total) fail($sformatf("%s: a sender got %0d of %0d stores", where, least, total));
    drain(where);
  endtask

  task automatic test_contention();
    share("sixteen senders to receiver 3", 16'h0008, 100, 1000);
    gen.default_pacing();
    share("sixteen senders to bank 2", 16'h0F00, 80, 1000);
  endtask

  task automatic store(int s, int receiver, int slot, int word, bit last, longint due = 0);
    gen.push(s, receiver, slot, word, last, random_word(), due);
  endtask

  // directed stores through the banks
  task automatic quiet(string where);
    wait_accepted(where, 4000, 16'h3FFF);
    wait_cycles(40);
  endtask

  task automatic quiet_all(string where);
    wait_accepted(where);
    wait_cycles(40);
  endtask

  task automatic snapshot(output int hits [7]);
    hits = model.rule_hits;
  endtask

  task automatic expect_rules(string where, int start_hits [7], int expected [7]);
    for (int i = 1; i < 7; i++) begin
      if (model.rule_hits[i] - start_hits[i] != expected[i]) begin
        fail($sformatf("%s: the reference model counts %0d stores for check %0d, the test meant %0d",
                       where, model.rule_hits[i] - start_hits[i], i, expected[i]));
      end
    end
  endtask

  task automatic test_errors();
    int hits [7];
    bit word_range = WORDS < 8;
    bit slot_range = SLOTS < 128;

    // background streams keep bank 0 and bank 2 busy on high slots
    gen.slot_low = 32;
    gen.valid_percent[15] = 50;
    gen.valid_percent[14] = 50;
    gen.start(15, 16'h0C00, 1, WORDS);
    gen.start(14, 16'h0002, 1, WORDS);

    // out of range, and the rest of that message discarded
    if (word_range) begin
      snapshot(hits);
      store(1, 5, 2, WORDS, 0);
      gen.message(1, 6, 3, 2);
      gen.message(1, 6, 4, WORDS);
      quiet("word out of range");
      expect_rules("word out of range", hits, '{WORDS, 2, 1, 0, 0, 0, 0});

      snapshot(hits);
      store(2, 9, 4, 0, 0);
      store(2, 9, 4, 1, 0);
      store(2, 9, 4, WORDS, 1);
      gen.message(2, 9, 4, 2);
      quiet("word out of range in an open slot");
      expect_rules("word out of range in an open slot", hits, '{4, 0, 1, 0, 0, 0, 0});
    end
    if (slot_range) begin
      snapshot(hits);
      store(1, 5, SLOTS + 3, 0, 0);
      gen.message(1, 6, 5, 2);
      gen.message(1, 6, 6, WORDS);
      quiet("slot out of range");
      expect_rules("slot out of range", hits, '{WORDS, 2, 1, 0, 0, 0, 0});
    end
    check_error_registers("range checks");

    // another sender's open slot, with and without last, leaves the owner's message intact
    snapshot(hits);
    store(3, 0, 5, 0, 0);
    store(3, 0, 5, 1, 0);
    quiet("open slot");
    store(4, 0, 5, 0, 0);
    store(4, 0, 5, 1, 1);
    quiet("foreign store");
    store(5, 0, 5, 2, 1);
    quiet("foreign last store");
    if (word_range) begin
      store(10, 0, 5, WORDS, 1);
      quiet("foreign store out of range");
    end
    for (int w = 2; w < WORDS; w++) store(3, 0, 5, w, w == WORDS - 1);
    gen.message(5, 1, 6, 1);
    gen.message(4, 1, 7, 2);
    gen.message(10, 2, 8, 1);
    quiet("owner completes");
    expect_rules("foreign stores", hits, '{WORDS + 4, 1, word_range ? 1 : 0, 0, 2, 0, 0});
    check_error_registers("foreign stores");

    // a complete slot takes nothing, not even from its owner
    snapshot(hits);
    gen.ready_percent[2] = 0;
    gen.message(6, 2, 9, 2);
    quiet("complete slot");
    store(7, 2, 9, 0, 1);
    quiet("store to a complete slot");
    store(6, 2, 9, 0, 0);
    store(6, 2, 9, 1, 1);
    quiet("owner reuses a complete slot");
    gen.ready_percent[2] = 100;
    quiet("complete slot consumed");
    gen.message(6, 2, 9, 3);
    quiet("slot reused after the consume");
    expect_rules("complete slot", hits, '{5, 1, 0, 2, 0, 0, 0});
    check_error_registers("complete slot");

    // a word out of order aborts the owner's slot and discards the rest of the message
    snapshot(hits);
    store(8, 12, 10, 0, 0);
    store(8, 12, 10, 2, 0);
    store(8, 12, 10, 3, 1);
    gen.message(8, 12, 10, WORDS);
    quiet("word out of order");
    expect_rules("word out of order", hits, '{WORDS + 1, 1, 0, 0, 0, 1, 0});

    // a free slot starts only with word 0
    snapshot(hits);
    store(9, 13, 11, 1, 1);
    gen.message(9, 13, 11, 2);
    store(11, 14, 12, 2, 0);
    gen.message(11, 15, 13, 2);
    gen.message(11, 15, 13, 2);
    quiet("free slot");
    expect_rules("free slot", hits, '{4, 2, 0, 0, 0, 0, 2});

    // a discarded store to the sender's own open slot leaves it open, even out of order
    snapshot(hits);
    store(12, 4, 14, 0, 0);
    store(12, 5, 15, 1, 0);
    store(12, 4, 14, 2, 1);
    store(12, 4, 14, 1, 1);
    quiet("discard over an open slot");
    expect_rules("discard over an open slot", hits, '{2, 1, 0, 0, 0, 0, 1});
    check_error_registers("order checks");

    // clear bits, including bits cleared by separate writes before the copy
    gen.stop_generators();
    drain("errors");
    clear_error_registers();
    check_error_registers("after clearing");
    store(13, 3, 16, 1, 1);
    store(13, 7, 16, 1, 1);
    quiet("two drops");
    check_error_registers("two drops");
    apb_write(ADDR_ERROR_DROP, 32'h0000_0008);
    apb_write(ADDR_ERROR_DROP, 32'h0000_0000);
    apb_settle();
    check_error_registers("one bit cleared");
    gen.slot_low = 0;

    consume_race("store against a consume by another sender", 4, 9, 13, 20);
    consume_race("store against a consume by the owner", 2, 2, 6, 20);
    abort_and_reuse(40);
    abort_every_slot();

    // counterexamples of the message model
    case_dropped_last_store();
    case_own_complete_slot();
    case_partly_dropped_tail();
    case_slot_taken_before_word0();
  endtask

  // tests/cases/model_dropped_last_store.txt
  task automatic case_dropped_last_store();
    int hits [7];
    longint first = cycle + 4;
    snapshot(hits);
    gen.ready_from[0] = first + 12;
    store(1, 0, 5, 0, 0, first);
    store(2, 0, 5, 0, 1, first + 1);
    store(1, 0, 5, 1, 1, first + 2);
    drain("dropped last store");
    gen.ready_from[0] = 0;
    expect_rules("dropped last store", hits, '{3, 0, 0, 0, 1, 0, 0});
    check_error_registers("dropped last store");
  endtask

  // tests/cases/model_own_complete_slot.txt
  task automatic case_own_complete_slot();
    int hits [7];
    longint first = cycle + 4;
    snapshot(hits);
    gen.ready_from[0] = first + 11;
    store(3, 0, 9, 0, 1, first);
    store(3, 0, 9, 0, 1, first + 1);
    drain("own complete slot");
    gen.ready_from[0] = 0;
    expect_rules("own complete slot", hits, '{2, 0, 0, 1, 0, 0, 0});
    check_error_registers("own complete slot");
  endtask

  // tests/cases/model_partly_dropped_tail.txt
  task automatic case_partly_dropped_tail();
    int hits [7];
    longint first = cycle + 4;
    snapshot(hits);
    store(4, 0, 12, 1, 0, first);
    store(4, 0, 12, 0, 1, first + 1);
    store(4, 0, 12, 0, 1, first + 2);
    drain("partly dropped tail");
    expect_rules("partly dropped tail", hits, '{3, 1, 0, 0, 0, 0, 1});
    check_error_registers("partly dropped tail");
  endtask

  // tests/cases/model_slot_taken_before_word0.txt
  task automatic case_slot_taken_before_word0();
    int hits [7];
    longint first = cycle + 4;
    snapshot(hits);
    gen.ready_from[0] = first + 12;
    store(1, 0, 3, 0, 1, first);
    store(0, 0, 3, 0, 0, first + 1);
    store(0, 0, 3, 1, 1, first + 2);
    drain("slot taken before word 0");
    gen.ready_from[0] = 0;
    expect_rules("slot taken before word 0", hits, '{3, 1, 0, 1, 0, 0, 0});
    check_error_registers("slot taken before word 0");
  endtask

  // With nothing waiting, a store accepted at edge a to a slot whose final word is consumed at edge e is
  // dropped by check 3 for a <= e-3 and accepted for a >= e-2. Each offset a-e uses its own slot.
  task automatic consume_race(string where, int owner, int sender, int receiver, int first_slot);
    int hits [7];
    int slot;
    longint consume_edge;
    longint store_edge;
    string case_name;

    for (int offset = -5; offset <= 2; offset++) begin
      slot = first_slot + offset + 5;
      case_name = $sformatf("%s, store %0d edges from the consume", where, offset);
      gen.ready_percent[receiver] = 0;
      gen.message(owner, receiver, slot, 1);
      quiet_all(case_name);
      if (cons_valid[receiver] !== 1'b1 || int'(cons_slot[receiver * SLOT_W +: SLOT_W]) != slot) begin
        fail($sformatf("%s: slot %0d is not waiting at the consume port of receiver %0d", case_name, slot, receiver));
      end

      snapshot(hits);
      consume_edge = cycle + 8;
      store_edge = consume_edge + offset;
      gen.ready_from[receiver] = consume_edge;
      gen.ready_budget[receiver] = 1;
      gen.ready_percent[receiver] = 100;
      store(sender, receiver, slot, 0, 1, store_edge);
      quiet_all(case_name);
      if (check.last_done[receiver] != consume_edge) begin
        fail($sformatf("%s: consume at edge %0d, planned for %0d", case_name, check.last_done[receiver], consume_edge));
      end
      expect_rules(case_name, hits, '{1, 0, 0, offset <= -3 ? 1 : 0, 0, 0, 0});

      // an accepted store is consumed before the next offset
      gen.ready_from[receiver] = 0;
      gen.ready_percent[receiver] = 100;
      quiet_all(case_name);
    end
    check_error_registers(where);
  endtask

  // On every bank, an abort frees its slot and nothing else, and another sender's message right behind the
  // aborting store opens the slot again. The slots on either side hold a complete message and an open one.
  task automatic abort_and_reuse(int slot);
    int hits [7];
    longint abort_edge;
    int r;

    snapshot(hits);
    for (int b = 0; b < BANKS; b++) begin
      r = b * CORES_PER_BANK + b;
      gen.ready_percent[r] = 0;
      gen.message(b + 8, r, slot - 1, 2);
      store(b + 12, r, slot + 1, 0, 0);
      store(b, r, slot, 0, 0);
    end
    quiet_all("slots opened before an abort");

    abort_edge = cycle + 4;
    for (int b = 0; b < BANKS; b++) begin
      r = b * CORES_PER_BANK + b;
      store(b, r, slot, 0, 1, abort_edge);
      store(b + 4, r, slot, 0, 1, abort_edge + 1);
    end
    quiet_all("abort and reuse");

    for (int b = 0; b < BANKS; b++) begin
      r = b * CORES_PER_BANK + b;
      store(b + 12, r, slot + 1, 1, 1);
      gen.ready_percent[r] = 100;
    end
    quiet_all("neighbours of an aborted slot");
    expect_rules("abort and reuse", hits, '{6 * BANKS, 0, 0, 0, 0, BANKS, 0});
    check_error_registers("abort and reuse");
  endtask

  // Every slot of every receiver is aborted once. The slots are split by the parity of their count of ones,
  // so two slot numbers one bit apart are never in the same half. While one half is aborted, the other half
  // holds complete messages, which later stores must still find complete, and then each aborted slot takes
  // a message from another sender. Receiver r is aborted by sender r+4, which holds nothing else in that
  // bank, and the complete messages are spread over the twelve other senders so that they fit the credits.
  task automatic abort_every_slot();
    int hits [7];
    int filled;
    int filler;
    int aborter;

    snapshot(hits);
    for (int half = 0; half < 2; half++) begin
      for (int r = 0; r < CORES; r++) begin
        gen.ready_percent[r] = 0;
        filled = (r % CORES_PER_BANK) * SLOTS / 2;
        for (int x = 0; x < SLOTS; x++) begin
          if ($countones(x) % 2 == half) continue;
          filler = (bank_of(r) * CORES_PER_BANK + 8 + filled % 12) % CORES;
          gen.message(filler, r, x, 1);
          filled++;
        end
      end
      quiet_all("complete slots beside the aborts");

      for (int r = 0; r < CORES; r++) begin
        aborter = (r + 4) % CORES;
        for (int x = 0; x < SLOTS; x++) begin
          if ($countones(x) % 2 != half) continue;
          store(aborter, r, x, 0, 0);
          store(aborter, r, x, 1, 0);
          store(aborter, r, x, 0, 1);
        end
      end
      quiet_all("every slot aborted");

      for (int r = 0; r < CORES; r++) begin
        aborter = (r + 4) % CORES;
        for (int x = 0; x < SLOTS; x++) begin
          if ($countones(x) % 2 != half) store(aborter, r, x, 0, 1);
        end
      end
      quiet_all("stores to complete slots beside the aborts");
      drain("complete slots beside the aborts");

      for (int r = 0; r < CORES; r++) begin
        for (int x = 0; x < SLOTS; x++) begin
          if ($countones(x) % 2 == half) gen.message((r + 8) % CORES, r, x, 1);
        end
      end
      drain("aborted slots reused");
    end
    expect_rules("every slot aborted and reused", hits, '{6 * CORES * SLOTS, 0, 0, CORES * SLOTS, 0, CORES * SLOTS, 0});
  endtask

  // lane full or empty
  task automatic wait_sender_quiet(int s, int timeout = 3000);
    longint count;
    int waited = 0;
    do begin
      count = check.accepted_by_sender[s];
      wait_cycles(48);
      waited += 48;
      if (waited > timeout) begin
        fail($sformatf("sender %0d keeps taking stores", s));
        return;
      end
    end while (count != check.accepted_by_sender[s]);
  endtask

  // quiet lane against the model
  task automatic expect_lane(string where, int s);
    int waiting;
    bit [BANKS-1:0] credit = check.quiet_credit(s, waiting);
    bit ready = check.core_enable[s] && waiting < 2;
    if (inj_credit[s * BANKS +: BANKS] !== credit || inj_ready[s] !== ready) begin
      fail($sformatf("%s: sender %0d inj_credit %b inj_ready %b, expected %b and %b (%0d stores waiting, limit %0d)",
                     where, s, inj_credit[s * BANKS +: BANKS], inj_ready[s], credit, ready, waiting, check.core_limit));
    end
  endtask

  // A stalled receiver lets the sender place exactly the limit plus the two stores of its lane.
  task automatic probe_limit(string where, int s, int receiver, int limit, int length = 1);
    longint start_count = check.accepted_by_sender[s];
    gen.ready_percent[receiver] = 0;
    if (length == 1) begin
      for (int k = 0; k < limit + 4; k++) gen.message(s, receiver, gen.free_slot(receiver), 1);
    end else begin
      queue_stores(s, receiver, limit + 2 * WORDS + 2);
    end
    wait_sender_quiet(s);
    if (check.accepted_by_sender[s] - start_count != limit + 2) begin
      fail($sformatf("%s: sender %0d placed %0d stores into a stalled receiver with a limit of %0d",
                     where, s, check.accepted_by_sender[s] - start_count, limit));
    end
    expect_lane(where, s);
    gen.ready_percent[receiver] = 100;
    drain(where);
  endtask

  task automatic consume_one(int receiver);
    longint start_count = consumed(receiver);
    int waited = 0;
    gen.ready_budget[receiver] = 1;
    gen.ready_percent[receiver] = 100;
    while (gen.ready_percent[receiver] != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail($sformatf("receiver %0d presents no word to take, %0d words of complete messages waiting, %0d taken so far",
                       receiver, model.words_waiting(receiver), consumed(receiver)));
        for (int s = 0; s < CORES; s++) begin
          if (gen.queue[s].size() != 0) $display("  sender %0d: %0d stores not accepted, inj_ready %b inj_credit %b", s,
                                                   gen.queue[s].size(), inj_ready[s], inj_credit[s * BANKS +: BANKS]);
        end
        finish_run();
      end
    end
    if (consumed(receiver) != start_count + 1) begin
      fail($sformatf("receiver %0d took %0d words with cons_ready high for one", receiver, consumed(receiver) - start_count));
    end
  endtask

  task automatic test_credits();
    longint start_count;

    // back-to-back stores spend the last credit, single words and whole messages
    probe_limit("exhaustion with single words", 3, 8, POOL);
    probe_limit("exhaustion with messages", 6, 9, POOL, WORDS);

    // a limit written below the outstanding count
    gen.ready_percent[9] = 0;
    for (int k = 0; k < 8; k++) gen.message(4, 9, gen.free_slot(9), 1);
    wait_sender_quiet(4);
    expect_lane("eight outstanding", 4);
    check.credit_latency_on = 0;
    apb_configure(ADDR_CREDIT_LIMIT, WORDS);
    wait_cycles(20);
    expect_lane("limit below the outstanding count", 4);
    start_count = check.accepted_by_sender[4];
    for (int k = 0; k < 3; k++) gen.message(4, 9, gen.free_slot(9), 1);
    wait_sender_quiet(4);
    if (check.accepted_by_sender[4] - start_count != 2) begin
      fail($sformatf("sender 4 placed %0d stores above a lowered limit", check.accepted_by_sender[4] - start_count));
    end
    expect_lane("stores above a lowered limit", 4);
    for (int k = 0; k < 11; k++) begin
      consume_one(9);
      wait_sender_quiet(4);
      expect_lane($sformatf("lowered limit, %0d messages consumed", k + 1), 4);
    end
    gen.ready_percent[9] = 100;
    drain("lowered limit");
    apb_configure(ADDR_CREDIT_LIMIT, POOL);
    drain("limit restored");

    // limit writes in mid-traffic
    start_random('1, '1, 1, WORDS, 70, 60);
    wait_cycles(300);
    apb_configure(ADDR_CREDIT_LIMIT, WORDS);
    wait_cycles(400);
    apb_configure(ADDR_CREDIT_LIMIT, POOL);
    wait_cycles(300);
    apb_configure(ADDR_CREDIT_LIMIT, WORDS + 3);
    wait_cycles(300);
    drain("limit writes in traffic");
    check.credit_latency_on = 1;
    probe_limit("limit after writes in traffic", 0, 4, WORDS + 3);

    // writes clamp to WORDS..POOL
    apb_configure(ADDR_CREDIT_LIMIT, 0);
    apb_expect(ADDR_CREDIT_LIMIT, WORDS);
    probe_limit("limit written as 0", 2, 12, WORDS);
    apb_configure(ADDR_CREDIT_LIMIT, 31);
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_configure(ADDR_CREDIT_LIMIT, WORDS + 1);
    apb_expect(ADDR_CREDIT_LIMIT, WORDS + 1);
    probe_limit("limit one above WORDS", 7, 1, WORDS + 1);
    apb_configure(ADDR_CREDIT_LIMIT, WORDS + 2);
    probe_every_lane(17);
    probe_every_lane(14);
    simultaneous_returns();
  endtask

  task automatic wait_senders_quiet(int timeout = 3000);
    longint count;
    int waited = 0;
    do begin
      count = accepted_total();
      wait_cycles(48);
      waited += 48;
      if (waited > timeout) begin
        fail("senders keep taking stores");
        return;
      end
    end while (count != accepted_total());
  endtask

  // Every lane fills every bank while the receivers are stalled, so each sender places exactly the limit plus
  // the two stores of its lane. The limits used, 17 and 14, have complementary bits.
  task automatic probe_every_lane(int limit);
    longint start_count [CORES];
    int receiver;
    string where = $sformatf("every lane at a limit of %0d", limit);

    apb_configure(ADDR_CREDIT_LIMIT, limit);
    for (int round = 0; round < BANKS; round++) begin
      for (int s = 0; s < CORES; s++) begin
        receiver = ((s + round) % BANKS) * CORES_PER_BANK + s / BANKS;
        gen.ready_percent[receiver] = 0;
        start_count[s] = check.accepted_by_sender[s];
        for (int k = 0; k < limit + 4; k++) gen.message(s, receiver, gen.free_slot(receiver), 1);
      end
      wait_senders_quiet();
      for (int s = 0; s < CORES; s++) begin
        if (check.accepted_by_sender[s] - start_count[s] != limit + 2) begin
          fail($sformatf("%s: sender %0d placed %0d stores into a stalled receiver", where, s,
                         check.accepted_by_sender[s] - start_count[s]));
        end
        expect_lane(where, s);
      end
      for (int r = 0; r < CORES; r++) gen.ready_percent[r] = 100;
      drain(where);
    end
  endtask

  // The four receivers of every bank take their final words at one edge, so each bank holds four consume
  // returns at once. Over the rounds every sender returns credits through every receiving core, and the
  // four messages of a bank differ in length. The credit audit at the end of the run checks the sums.
  task automatic simultaneous_returns();
    int length [CORES];
    longint final_edge;

    for (int round = 0; round < CORES; round++) begin
      for (int r = 0; r < CORES; r++) begin
        length[r] = 1 + (r + round) % 4;
        gen.ready_percent[r] = 0;
        gen.message((r + round) % CORES, r, gen.free_slot(r), length[r]);
      end
      quiet_all("simultaneous returns");

      final_edge = cycle + 8;
      for (int r = 0; r < CORES; r++) begin
        gen.ready_from[r] = final_edge - length[r] + 1;
        gen.ready_budget[r] = length[r];
        gen.ready_percent[r] = 100;
      end
      wait_cycles(16);
      for (int r = 0; r < CORES; r++) begin
        if (check.last_done[r] != final_edge) begin
          fail($sformatf("simultaneous returns: receiver %0d took its final word at edge %0d, planned for %0d",
                         r, check.last_done[r], final_edge));
        end
        gen.ready_from[r] = 0;
      end
    end
    for (int r = 0; r < CORES; r++) gen.ready_percent[r] = 100;
    drain("simultaneous returns");
  endtask

  function automatic longint accepted_total();
    longint n = 0;
    for (int s = 0; s < CORES; s++) n += check.accepted_by_sender[s];
    return n;
  endfunction

  // first stores after a core reset
  task automatic wait_first_stores(string where, longint release_cycle);
    longint start_count [CORES];
    bit [CORES-1:0] seen = '0;
    bit [CORES-1:0] enabled = registers.enable;
    for (int s = 0; s < CORES; s++) start_count[s] = check.accepted_by_sender[s];
    while ((seen & enabled) != enabled) begin
      wait_cycles(1);
      for (int s = 0; s < CORES; s++) begin
        if (!seen[s] && inj_ready[s]) begin
          seen[s] = 1;
          if (enabled[s] && gen.queue[s].size() != 0 && check.accepted_by_sender[s] == start_count[s]) begin
            fail($sformatf("%s: sender %0d offered a store but took none at its first inj_ready", where, s));
          end
        end
      end
      if (cycle > release_cycle + copy_cycles()) begin
        fail($sformatf("%s: inj_ready %h %0d cycles after the release", where, inj_ready, cycle - release_cycle));
        return;
      end
    end
  endtask

  // tests/cases/model_credit_locked_slot.txt
  // At SLOTS = 64 the store after the WORDS open words carries word 0, which check 5 drops in place of check 2.
  task automatic case_credit_locked_slot();
    int hits [7];
    int tail_word = WORDS < 8 ? WORDS : 0;
    longint start_count;

    // one credit to spare: the last store aborts the slot and every credit returns
    apb_configure(ADDR_CREDIT_LIMIT, WORDS + 1);
    snapshot(hits);
    for (int w = 0; w < WORDS; w++) store(6, 0, 20, w, 0);
    store(6, 0, 20, tail_word, 1);
    drain("message longer than the limit less one");
    expect_rules("message longer than the limit less one", hits,
                 '{WORDS + 1, 0, WORDS < 8 ? 1 : 0, 0, 0, WORDS < 8 ? 0 : 1, 0});

    // at the limit the last store waits at the head of its lane until a core reset
    apb_configure(ADDR_CREDIT_LIMIT, WORDS);
    for (int w = 0; w < WORDS; w++) store(6, 0, 20, w, 0);
    quiet_all("open message at the credit limit");
    check.hold_from[6] = cycle + 1;
    start_count = check.accepted_by_sender[6];
    store(6, 0, 20, tail_word, 1);
    store(6, 4, 21, 0, 1);
    store(6, 8, 22, 0, 1);
    wait_cycles(48);
    if (check.accepted_by_sender[6] - start_count != 2 || inj_ready[6] !== 1'b0 || inj_credit[6 * BANKS +: BANKS] !== 4'b1110) begin
      fail($sformatf("credit-locked slot: sender 6 took %0d more stores, inj_ready %b inj_credit %b, expected 2, 0 and 1110",
                     check.accepted_by_sender[6] - start_count, inj_ready[6], inj_credit[6 * BANKS +: BANKS]));
    end

    // other senders go on, and the slot stays open
    snapshot(hits);
    gen.message(7, 0, 21, 2);
    store(8, 0, 20, 0, 1);
    wait_accepted("credit-locked slot", 4000, ~(16'h1 << 6));
    wait_cycles(40);
    expect_rules("store to the credit-locked slot", hits, '{3, 0, 0, 0, 1, 0, 0});
    if (inj_ready[6] !== 1'b0) fail("credit-locked slot: sender 6 takes stores again");

    after_clk_edge();
    rst_n = 0;
    while (reset_low_edges < 8) wait_cycles(1);
    after_clk_edge();
    rst_n = 1;
    wait_configured("core reset after a credit-locked slot");
  endtask

  // A core reset while every mailbox holds complete messages, with every release queue, read and consume
  // skid in use. None of them may be presented after the reset.
  task automatic reset_with_full_mailboxes();
    for (int r = 0; r < CORES; r++) begin
      gen.ready_percent[r] = 0;
      for (int k = 0; k < 4; k++) gen.message((r + 4 * k + 1) % CORES, r, gen.free_slot(r), 1 + k);
    end
    quiet_all("mailboxes filled before a core reset");

    after_clk_edge();
    rst_n = 0;
    while (reset_low_edges < 8) wait_cycles(1);
    after_clk_edge();
    rst_n = 1;
    for (int r = 0; r < CORES; r++) gen.ready_percent[r] = 100;
    wait_configured("core reset with full mailboxes");
    wait_cycles(40);
  endtask

  task automatic test_reset_core();
    bit [CORES-1:0] enable = 16'hFFFF & ~(16'h1 << 13);
    int limit = WORDS + 5;
    longint release_cycle;

    reset_with_full_mailboxes();
    case_credit_locked_slot();

    // programmed configuration and a sticky error
    apb_write(ADDR_CREDIT_LIMIT, limit);
    apb_configure(ADDR_ENABLE, enable);
    store(2, 3, 0, 1, 1);
    quiet("drop before the core reset");
    check_error_registers("before the core reset");
    drain("before the core reset");

    start_random(enable & ~(16'h1 << 7), '1, 1, WORDS, 100, 70);
    wait_cycles(400);

    // core reset alone, in mid-traffic
    after_clk_edge();
    rst_n = 0;
    repeat (5) @(posedge apb_clock);
    apb_expect(ADDR_STATUS, 32'h0, 32'h2);
    check_error_registers("during the core reset");
    enable[7] = 0;
    apb_write(ADDR_ENABLE, enable);
    while (reset_low_edges < 40) wait_cycles(1);
    after_clk_edge();
    rst_n = 1;
    release_cycle = cycle;
    wait_first_stores("core reset", release_cycle);
    wait_configured("core reset");
    apb_settle();
    check_error_registers("after the core reset");
    wait_cycles(300);

    // the programmed limit and the enables written before and during the reset hold
    drain("after the core reset");
    probe_limit("limit after the core reset", 0, 4, limit);

    // both domains in reset: no copy and no inj_ready until the APB side is out of reset
    after_clk_edge();
    rst_n = 0;
    apb_reset_start();
    copy_blocked = 1;
    repeat (6) @(posedge apb_clock);
    after_clk_edge();
    rst_n = 1;
    repeat (8) @(posedge apb_clock);
    apb_reset_end();
    copy_blocked = 0;
    release_cycle = cycle;
    wait_configured("reset of both domains");
    if (cycle > release_cycle + copy_cycles()) fail("configuration copy late after a reset of both domains");
    apb_settle();
    check_error_registers("after a reset of both domains");
    start_random('1, '1, 1, WORDS, 70, 70);
    wait_cycles(300);
  endtask

  task automatic apb_reset_start();
    after_apb_edge();
    presetn = 0;
    registers.reset();
    clear_sequence_sent = '0;
    clear_drop_sent = '0;
  endtask

  task automatic apb_reset_end();
    after_apb_edge();
    presetn = 1;
    last_write_edge = u_apb.edges;
    check.core_enable |= registers.enable;
    if (check.limit_high_water < registers.limit) check.limit_high_water = registers.limit;
  endtask

  // One copy carries ENABLE and CREDIT_LIMIT, and the core side takes both at one edge. The copy after an
  // APB reset enables sender s again and lifts the limit above the stores it holds in a stalled receiver,
  // so inj_ready[s] and its credit bit for that bank must rise at the same edge.
  task automatic reset_copy_at_one_edge(int s, int receiver, int limit);
    int credit_bit = s * BANKS + bank_of(receiver);
    longint ready_edge = -1;
    longint credit_edge = -1;
    longint release_cycle;
    string where = "copy of the reset values";

    apb_configure(ADDR_CREDIT_LIMIT, limit);
    gen.ready_percent[receiver] = 0;
    for (int k = 0; k < limit; k++) gen.message(s, receiver, gen.free_slot(receiver), 1);
    wait_sender_quiet(s);
    expect_lane("sender at its limit", s);
    apb_configure(ADDR_ENABLE, 16'hFFFF & ~(16'h1 << s));
    wait_cycles(8);
    expect_lane("sender at its limit and disabled", s);

    apb_reset_start();
    repeat (5) @(posedge apb_clock);
    apb_reset_end();
    release_cycle = cycle;
    while (ready_edge < 0 || credit_edge < 0) begin
      wait_cycles(1);
      if (ready_edge < 0 && inj_ready[s]) ready_edge = cycle;
      if (credit_edge < 0 && inj_credit[credit_bit]) credit_edge = cycle;
      if (cycle > release_cycle + copy_cycles()) begin
        fail($sformatf("%s: inj_ready[%0d] %b inj_credit[%0d] %b after %0d cycles", where, s, inj_ready[s], credit_bit,
                       inj_credit[credit_bit], cycle - release_cycle));
        break;
      end
    end
    if (ready_edge != credit_edge) begin
      fail($sformatf("%s: inj_ready[%0d] rose at edge %0d and inj_credit[%0d] at edge %0d after the release", where, s,
                     ready_edge - release_cycle, credit_bit, credit_edge - release_cycle));
    end
    apb_settle();
    gen.ready_percent[receiver] = 100;
    drain(where);
  endtask

  task automatic test_reset_apb();
    bit [CORES-1:0] enable = 16'hFFFF & ~(16'h1 << 14);
    int limit = WORDS + 2;
    logic [31:0] data;
    bit error;
    int waited;
    longint start_count;
    longint release_cycle;

    apb_write(ADDR_CREDIT_LIMIT, limit);
    apb_configure(ADDR_ENABLE, enable);
    store(2, 9, 0, 1, 1);
    quiet("drop before the APB reset");
    check_error_registers("before the APB reset");
    drain("before the APB reset");

    start_random('1, '1, 1, WORDS, 80, 70);
    wait_cycles(300);

    // APB reset alone in mid-traffic, with an access phase open across it
    start_count = accepted_total();
    apb_reset_start();
    u_apb.begin_read(ADDR_CREDIT_LIMIT);
    repeat (6) @(posedge apb_clock);
    if (accepted_total() == start_count) fail("no store accepted during the APB reset");
    apb_reset_end();
    release_cycle = cycle;
    u_apb.finish_access(data, error, waited);
    if (waited != 3 || error || data !== 32'(POOL)) begin
      fail($sformatf("access held over the APB reset: completed after %0d pclk edges with %h, pslverr %0b", waited, data, error));
    end
    apb_expect(ADDR_ENABLE, 32'hFFFF);

    // the core side takes the reset values, the errors stay
    while (!inj_ready[14]) begin
      wait_cycles(1);
      if (cycle > release_cycle + copy_cycles()) begin
        fail("sender 14 still disabled after the APB reset");
        break;
      end
    end
    apb_settle();
    check_error_registers("after the APB reset");
    wait_cycles(200);
    drain("after the APB reset");
    probe_limit("limit after the APB reset", 1, 5, POOL);
    reset_copy_at_one_edge(9, 6, WORDS + 2);

    // an access in the first cycle after the release
    start_random('1, '1, 1, WORDS, 80, 70);
    wait_cycles(100);
    apb_reset_start();
    repeat (5) @(posedge apb_clock);
    apb_reset_end();
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_settle();
    wait_cycles(200);
  endtask

  task automatic test_apb_config();
    logic [11:0] unmapped [10] = '{12'h001, 12'h006, 12'h00B, 12'h01B, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [31:0] parameters = SLOTS == 128 ? 32'h0016_0480 : 32'h001E_0840;
    longint start_count [CORES];

    // reset values
    apb_settle();
    apb_expect(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_ENABLE, 32'hFFFF);
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_expect(ADDR_ERROR_SEQUENCE, 0);
    apb_expect(ADDR_ERROR_DROP, 0);
    apb_expect(ADDR_PARAMETERS, parameters);
    if (registers.parameters() != parameters) fail("PARAMETERS differs from the register model");

    // unmapped and unaligned addresses and read-only registers change nothing and start no copy
    foreach (unmapped[i]) begin
      logic [31:0] data;
      apb_read(unmapped[i], data);
      apb_write(unmapped[i], 32'hFFFF_FFFF);
    end
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_PARAMETERS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_ENABLE, 32'hFFFF);
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_expect(ADDR_PARAMETERS, parameters);

    // enables in traffic, the second write during the copy of the first
    start_random('1, '1, 1, WORDS, 100, 80);
    wait_cycles(200);
    apb_write(ADDR_ENABLE, 32'hFFFF_A5C3);
    apb_expect(ADDR_STATUS, 32'h3);
    apb_expect(ADDR_ENABLE, 32'h0000_A5C3);
    apb_write(ADDR_ENABLE, 32'h0F0F);
    apb_settle();
    apb_expect(ADDR_ENABLE, 32'h0F0F);
    wait_cycles(20);
    for (int s = 0; s < CORES; s++) start_count[s] = check.accepted_by_sender[s];
    wait_cycles(200);
    for (int s = 0; s < CORES; s++) begin
      if (check.core_enable[s] != (check.accepted_by_sender[s] != start_count[s])) begin
        fail($sformatf("sender %0d with enable %0b took %0d stores", s, check.core_enable[s],
                       check.accepted_by_sender[s] - start_count[s]));
      end
    end
    apb_configure(ADDR_ENABLE, 32'h0);
    wait_cycles(20);
    if (inj_ready !== '0) fail($sformatf("inj_ready %h with every sender disabled", inj_ready));
    apb_configure(ADDR_ENABLE, 32'hFFFF);

    // limit writes clamp to WORDS..POOL
    apb_configure(ADDR_CREDIT_LIMIT, 0);
    apb_expect(ADDR_CREDIT_LIMIT, WORDS);
    apb_configure(ADDR_CREDIT_LIMIT, WORDS - 1);
    apb_expect(ADDR_CREDIT_LIMIT, WORDS);
    apb_configure(ADDR_CREDIT_LIMIT, POOL + 1);
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_configure(ADDR_CREDIT_LIMIT, 31);
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_configure(ADDR_CREDIT_LIMIT, WORDS + 3);
    apb_expect(ADDR_CREDIT_LIMIT, WORDS + 3);
    apb_configure(ADDR_CREDIT_LIMIT, POOL);
    drain("enables and limits in traffic");

    // W1C: a clear written during the copy of another joins it, a zero clears nothing
    store(0, 0, 3, 1, 1);
    store(1, 1, 3, 1, 1);
    store(2, 2, 3, 1, 1);
    quiet("three drops");
    check_error_registers("three drops");
    apb_write(ADDR_ERROR_DROP, 32'h1);
    apb_write(ADDR_ERROR_DROP, 32'h2);
    apb_settle();
    check_error_registers("two bits cleared");
    apb_configure(ADDR_ERROR_DROP, 32'h0);
    apb_configure(ADDR_ERROR_SEQUENCE, 32'hFFFF);
    check_error_registers("zero written");
    apb_configure(ADDR_ERROR_DROP, 32'hFFFF_FFFF);
    check_error_registers("all cleared");
    clear_during_copy();
  endtask

  // A clear of a bit written while the copy of an earlier clear of that bit is in flight must go out with
  // the next copy. Each case counts clk edges from a pclk edge. Clear 1 completes three pclk cycles later,
  // and the core side loads its copy about 13 ns after that. A second drop to the same receiver sets the
  // bit again five edges after its acceptance, and the ten acceptance edges swept move that from about 5 ns
  // before the load to the last edge before clear 2 can complete. Clear 2 follows clear 1 by 2 to 4 pclk
  // cycles, so at 2 and 3 it completes before the APB side has seen the acknowledge of the first copy.
  task automatic clear_during_copy();
    int sender = 5;
    int receiver = 8;
    logic [31:0] mask = 32'h1 << receiver;
    int last = int'($floor(5 * PCLK_PERIOD / period_ns)) - 5;
    longint start;
    logic [31:0] data;

    for (int gap = 2; gap <= 4; gap++) begin
      for (int offset = last - 9; offset <= last; offset++) begin
        @(posedge apb_clock);
        start = cycle;
        range_drop(sender, receiver, start + 2);
        range_drop(sender, receiver, start + offset);
        apb_write(ADDR_ERROR_DROP, mask);
        if (gap == 2) begin
          apb_write(ADDR_ERROR_DROP, mask, 1);
        end else begin
          repeat (gap - 3) @(posedge apb_clock);
          apb_write(ADDR_ERROR_DROP, mask);
        end
        apb_settle();
        repeat (4) @(posedge apb_clock);
        apb_read(ADDR_ERROR_DROP, data);
        if (data !== {16'h0, model.sticky_drop}) begin
          fail($sformatf("clear during a copy, drop at edge %0d, clears %0d pclk cycles apart: ERROR_DROP %h, expected %h",
                         offset, gap, data, model.sticky_drop));
        end
      end
    end
  endtask

  // out of range at either size
  task automatic range_drop(int s, int receiver, longint due);
    if (SLOTS < 128) begin
      store(s, receiver, SLOTS, 0, 1, due);
    end else begin
      store(s, receiver, 0, WORDS, 1, due);
    end
  endtask

  // The APB registers run on clk with pclk held low. Inputs change SHIFT_INPUT_DELAY after a rising edge of
  // clk and outputs are taken at the next one, as the shift-mode port timing has it.
  task automatic test_apb_test_mode();
    logic [31:0] data;
    int limit = WORDS + 4;
    bit [CORES-1:0] enable = 16'hFFFF & ~(16'h1 << 11);

    // reset values and error responses
    apb_settle();
    apb_expect(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_ENABLE, 32'hFFFF);
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_expect(ADDR_PARAMETERS, registers.parameters());
    apb_read(12'h01C, data);
    apb_write(12'h006, 32'hFFFF_FFFF);
    apb_expect(ADDR_ENABLE, 32'hFFFF);

    // a configuration copy with both domains on clk
    apb_write(ADDR_CREDIT_LIMIT, limit);
    apb_configure(ADDR_ENABLE, enable);
    apb_expect(ADDR_ENABLE, enable);
    apb_expect(ADDR_CREDIT_LIMIT, limit);
    wait_cycles(8);
    if (inj_ready !== enable) fail($sformatf("test mode: inj_ready %h with ENABLE %h", inj_ready, enable));
    probe_limit("limit in test mode", 5, 10, limit);

    // APB reset on clk, and an access in the first cycle after the release
    apb_reset_start();
    repeat (5) @(posedge apb_clock);
    apb_reset_end();
    apb_expect(ADDR_CREDIT_LIMIT, POOL);
    apb_settle();
    apb_expect(ADDR_ENABLE, 32'hFFFF);
    probe_limit("limit after an APB reset in test mode", 11, 2, POOL);
  endtask

  initial begin
    read_options();
    $display("test %s, clk period %0.3f ns, SLOTS %0d, WORDS %0d, POOL %0d", test_name, period_ns, SLOTS, WORDS, POOL);
    if (test_mode) u_apb.input_delay_ns = SHIFT_INPUT_DELAY;
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "single_word": test_single_word();
      "odd_lengths": test_odd_lengths();
      "mixed": test_mixed();
      "interleaved": test_interleaved();
      "contention": test_contention();
      "errors": test_errors();
      "credits": test_credits();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb_config": test_apb_config();
      "apb_test_mode": test_apb_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
