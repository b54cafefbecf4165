// Albatross-PCE top-level testbench: model cases, reset runs and the recording bus
`timescale 1ns / 1ps

`ifndef PCE_BEAMS
`define PCE_BEAMS 6
`endif

module pce_tb;

  // beams built, and the beams that the model's cases are written for
  localparam int BEAMS = `PCE_BEAMS;
  localparam int CASE_BEAMS = 6;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int STREAMS = 17;
  localparam int GLOBAL_STREAM = 16;
  localparam int CORE_RESET_MIN = 32;
  localparam int REC_RESET_MIN = 8;
  localparam int IDLE_LIMIT = 50000;
  localparam int QUIET_CYCLES = 2000;
  localparam int BACK_TO_BACK_FILL = 26;
  localparam int SPACED_FILL = 20;
  localparam int SPACED_GAP = 15;
  localparam int EGRESS_FILL = 10;
  localparam int PARSER_EVENTS = 65537;
  localparam int EVENTS_PER_READ = 85;
  localparam int REFUSED_BULK = 65534;
  localparam int CELLS_PER_BLOCK = 128;
  localparam int SLOT_CYCLES = 768;
  // schedule per block, and a splice slowed by a read of its own beam
  localparam int BLOCK_CYCLES = 9802 + 136;
  localparam real REQUIRED_MSPS = 50.0;

  // Hand-over and status registers, the egress pipeline and a readback beat
  // or two between the last cells
  localparam int LATENCY_MARGIN = 32;
  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
  localparam logic [63:0] ALL_BITS = '1;

  // out_ready modes
  localparam int READY_NORMAL = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HIGH = 2;

  typedef struct packed {
    int epoch;
    logic [1:0] kind;
    logic [2:0] beam;
    logic last;
    logic [63:0] data;
    logic [63:0] mask;
  } expect_t;

  // ports
  logic clk_core = 1'b0;
  logic clk_rec = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rec_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic [1:0] in_type = '0;
  logic [2:0] in_beam = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic [1:0] out_type;
  logic [2:0] out_beam;
  logic out_last;
  logic rec_in_valid = 1'b0;
  logic [255:0] rec_in_data = '0;
  logic rec_out_valid;
  logic [255:0] rec_out_data;
  logic [BEAMS+3:0] scan_in = '0;
  logic [BEAMS+3:0] scan_out;

  pce_top dut (
    .clk_core(clk_core),
    .clk_rec(clk_rec),
    .rst_core_n(rst_core_n),
    .rst_rec_n(rst_rec_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_type(in_type),
    .in_beam(in_beam),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_type(out_type),
    .out_beam(out_beam),
    .out_last(out_last),
    .rec_in_valid(rec_in_valid),
    .rec_in_data(rec_in_data),
    .rec_out_valid(rec_out_valid),
    .rec_out_data(rec_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  int ready_percent = 100;
  int max_errors = 5;
  bit trace = 1'b0;
  longint max_cycles = 300_000;
  real core_period_ns = 0.8333;
  real rec_period_ns = 1.0;
  real rec_phase_ns = 0.3183;

  // shared bench state
  longint core_cycle = 0;
  longint rec_cycle = 0;
  int error_count = 0;
  string first_error = "";
  int current_epoch = 0;
  bit checking = 1'b0;
  longint last_progress = 0;
  longint stall_until = -1;
  int ready_mode = READY_NORMAL;
  int ready_run_left = 0;
  bit ready_run_state = 1'b1;
  longint received_beats = 0;
  longint dropped_beats = 0;
  logic [63:0] captured_data = '0;
  string waiting_for = "";

  // Each stream is a linked list through one store: Verilator 5.046 loses
  // pushes to a queue picked by a variable index from an array of queues.
  expect_t expect_store[$];
  int expect_next[$];
  int stream_head[STREAMS] = '{default: -1};
  int stream_tail[STREAMS] = '{default: -1};
  int stream_count[STREAMS] = '{default: 0};

  // beam reads in flight, for the PASS_CYCLES figure
  bit read_is_pass_cycles[8][256] = '{default: '{default: 1'b0}};
  int read_head[8] = '{default: 0};
  int read_tail[8] = '{default: 0};
  int read_beats_seen[8] = '{default: 0};
  logic [31:0] pass_cycles_seen[$];
  bit range_expected[8] = '{default: 1'b0};
  longint cells_sent[8] = '{default: 0};
  real block_end_first_ns[8] = '{default: 0.0};
  real block_end_last_ns[8] = '{default: 0.0};
  int block_ends[8] = '{default: 0};

  // ingress tracking for DRAIN
  bit track_running[8] = '{default: 1'b0};
  bit track_waiting_sweep[8] = '{default: 1'b0};
  bit track_full[8] = '{default: 1'b0};
  bit track_finishing[8] = '{default: 1'b0};
  int track_beats[8] = '{default: 0};
  int blocks_handed[8] = '{default: 0};
  longint epoch_cells[8] = '{default: 0};
  int readback_requested[9] = '{default: 0};
  int readback_received[9] = '{default: 0};
  int track_words_left = 0;
  bit track_global = 1'b0;
  logic [2:0] track_beam = '0;
  logic [15:0] track_address = '0;

  // A case written for fewer beams than are built: each extra beam repeats the
  // traffic of a case beam (beam 7 that of beam 0, beam 6 that of beam 1), or,
  // where the case addresses the extra beams itself, they stay stopped and read
  // back what was written to them.
  bit case_mirrored = 1'b0;
  bit case_extra_idle = 1'b0;
  logic [31:0] extra_words[int];
  logic [63:0] mirror_header = '0;
  logic [63:0] mirror_bodies[$];
  int mirror_target = 0;
  int mirror_bodies_left = 0;
  int mirror_lead = 0;

  // block latency from hand-over to the last cell at egress
  longint handover_cycle[8][16];
  longint block_end_cycle[8] = '{default: -1};
  longint latency_largest = 0;
  int latency_beam = 0;
  int latency_blocks = 0;

  logic [79:0] stim_memory[STIM_DEPTH];
  logic [79:0] expect_memory[EXPECT_DEPTH];

  // core reset history and egress monitor state
  logic [7:0] core_reset_samples = '0;
  int core_samples_taken = 0;
  bit core_reset_acted = 1'b0;
  longint ready_deadline = -1;
  bit held_valid = 1'b0;
  logic [69:0] held_beat = '0;
  bit in_taken = 1'b0;

  // recording bus state
  logic rec_valid_history[8] = '{default: 1'b0};
  logic [255:0] rec_data_history[8] = '{default: '0};
  logic rec_reset_history[8] = '{default: 1'b0};
  int rec_valid_percent = 50;
  int rec_reset_left = 0;
  int rec_reset_request = 0;
  int rec_reset_request_seen = 0;
  int rec_reset_request_length = 0;
  int rec_force_left = 0;
  bit rec_manual = 1'b0;
  logic rec_manual_valid = 1'b0;
  logic rec_manual_reset_n = 1'b1;
  longint rec_checked = 0;
  longint rec_transfers = 0;

  // reporting
  task automatic finish_fail();
    $display("BENCH FAIL %s", first_error);
    $fatal(1, "pce_tb: %0d error(s)", error_count);
  endtask

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", core_cycle, $time, message);
    if (error_count == 1)
      first_error = message;
  endfunction

  always @(posedge clk_core)
    if (error_count >= max_errors)
      finish_fail();

  // clocks
  initial begin : core_clock
    real edge_ns;
    edge_ns = 0.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      edge_ns = edge_ns + core_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : rec_clock
    #(rec_phase_ns);
    forever begin
      #(rec_period_ns / 2.0);
      clk_rec = ~clk_rec;
    end
  end

  // Cycle numbers count rising edges. The sequencing process below drives
  // the ports on falling edges: Verilator commits a suspended process's
  // assignments before the design samples the same edge, so driving at the
  // rising edge would race.
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (ready_mode == READY_LOW)
      out_ready <= 1'b0;
    else if (ready_mode == READY_HIGH)
      out_ready <= 1'b1;
    else if (core_cycle + 2 <= stall_until)
      out_ready <= 1'b0;
    else if (ready_percent >= 100)
      out_ready <= 1'b1;
    else begin
      if (ready_run_left == 0) begin
        ready_run_state = $urandom_range(0, 99) < ready_percent;
        ready_run_left = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 40) : 1;
      end
      ready_run_left--;
      out_ready <= ready_run_state;
    end
  end

  always @(posedge clk_rec)
    rec_cycle <= rec_cycle + 1;

  // watchdog
  always @(posedge clk_core) begin
    if (core_cycle > max_cycles) begin
      report_error($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
      finish_fail();
    end
    if ((in_valid && in_ready) || (out_valid && out_ready) || core_cycle < stall_until || !rst_core_n)
      last_progress = core_cycle;
    if (core_cycle - last_progress > IDLE_LIMIT) begin
      show_pending();
      show_drain_targets();
      report_error($sformatf("watchdog: no ingress or egress beat for %0d cycles (waiting for %s, %0d beats of the epoch left)",
                             IDLE_LIMIT, waiting_for, pending_in_epoch()));
      finish_fail();
    end
  end

  // expectations
  function automatic int stream_of(logic [1:0] kind, logic [2:0] beam);
    if (kind == 2'd3)
      return GLOBAL_STREAM;
    if (kind == 2'd2)
      return 8 + int'(beam);
    return int'(beam);
  endfunction

  function automatic void add_expect(logic [1:0] kind, logic [2:0] beam, logic last, logic [63:0] data, logic [63:0] mask, int epoch);
    expect_t entry;
    int s;
    s = stream_of(kind, beam);
    entry.epoch = epoch;
    entry.kind = kind;
    entry.beam = beam;
    entry.last = last;
    entry.data = data;
    entry.mask = mask;
    expect_store.push_back(entry);
    expect_next.push_back(-1);
    if (stream_tail[s] >= 0)
      expect_next[stream_tail[s]] = expect_store.size() - 1;
    else
      stream_head[s] = expect_store.size() - 1;
    stream_tail[s] = expect_store.size() - 1;
    stream_count[s]++;
  endfunction

  function automatic int pending_in_epoch();
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++)
      for (int i = stream_head[s]; i >= 0; i = expect_next[i])
        if (expect_store[i].epoch == current_epoch)
          count++;
    return count;
  endfunction

  function automatic expect_t pop_expect(int s);
    int head;
    head = stream_head[s];
    stream_head[s] = expect_next[head];
    if (stream_head[s] < 0)
      stream_tail[s] = -1;
    stream_count[s]--;
    return expect_store[head];
  endfunction

  function automatic void show_pending();
    for (int s = 0; s < STREAMS; s++)
      if (stream_head[s] >= 0 && expect_store[stream_head[s]].epoch == current_epoch)
        $display("waiting on %s: %0d beat(s), next type %0d last %0d data %h", stream_name(s), stream_count[s],
                 expect_store[stream_head[s]].kind, expect_store[stream_head[s]].last, expect_store[stream_head[s]].data);
  endfunction

  function automatic bit stream_drained(int s);
    return stream_head[s] < 0 || expect_store[stream_head[s]].epoch != current_epoch;
  endfunction

  function automatic bit epoch_drained();
    for (int s = 0; s < STREAMS; s++)
      if (stream_head[s] >= 0 && expect_store[stream_head[s]].epoch == current_epoch)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int expectations_left();
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++)
      count += stream_count[s];
    return count;
  endfunction

  function automatic string stream_name(int s);
    if (s == GLOBAL_STREAM)
      return "global readback";
    if (s >= 8)
      return $sformatf("readback of beam %0d", s - 8);
    return $sformatf("range of beam %0d", s);
  endfunction

  // Unreceived expectations of the epoch that a core reset ends are dropped.
  function automatic void next_epoch();
    int dropped;
    dropped = 0;
    for (int s = 0; s < STREAMS; s++)
      while (stream_head[s] >= 0 && expect_store[stream_head[s]].epoch == current_epoch) begin
        void'(pop_expect(s));
        dropped++;
      end
    for (int b = 0; b < 8; b++) begin
      read_head[b] = 0;
      read_tail[b] = 0;
      read_beats_seen[b] = 0;
      epoch_cells[b] = 0;
      blocks_handed[b] = 0;
      block_end_cycle[b] = -1;
      track_running[b] = 1'b0;
      track_waiting_sweep[b] = 1'b0;
      track_full[b] = 1'b0;
      track_finishing[b] = 1'b0;
      track_beats[b] = 0;
    end
    for (int s = 0; s < 9; s++) begin
      readback_requested[s] = 0;
      readback_received[s] = 0;
    end
    track_words_left = 0;
    dropped_beats += dropped;
    current_epoch++;
  endfunction

  // range cells for the throughput figure
  function automatic void count_cells(logic [1:0] kind, logic [2:0] beam);
    longint previous;
    previous = cells_sent[beam];
    cells_sent[beam] += (kind == 2'd0) ? 2 : 1;
    if (cells_sent[beam] / CELLS_PER_BLOCK != previous / CELLS_PER_BLOCK) begin
      if (block_ends[beam] == 0)
        block_end_first_ns[beam] = $realtime;
      block_end_last_ns[beam] = $realtime;
      block_ends[beam]++;
    end
  endfunction

  // PASS_CYCLES readback for the loop figure
  function automatic void note_readback(logic [2:0] beam, logic last, logic [63:0] data);
    if (read_head[beam] == read_tail[beam])
      return;
    if (read_beats_seen[beam] == 0 && read_is_pass_cycles[beam][read_head[beam] % 256])
      pass_cycles_seen.push_back(data[31:0]);
    read_beats_seen[beam]++;
    if (last) begin
      read_head[beam]++;
      read_beats_seen[beam] = 0;
    end
  endfunction

  // A block is started within BEAMS - 1 slots of the later of its hand-over
  // and the end of its beam's previous block, and then takes at most
  // BLOCK_CYCLES while egress flows. Checked while out_ready stays high.
  function automatic void check_latency(logic [2:0] beam, int block);
    longint from;
    longint latency;
    from = handover_cycle[beam][block % 16];
    if (block_end_cycle[beam] > from)
      from = block_end_cycle[beam];
    block_end_cycle[beam] = core_cycle;
    if (ready_percent < 100 || ready_mode == READY_LOW || stall_until >= 0 || block >= blocks_handed[beam])
      return;
    latency = core_cycle - from;
    latency_blocks++;
    if (latency > latency_largest) begin
      latency_largest = latency;
      latency_beam = int'(beam);
    end
    if (latency > (BEAMS - 1) * SLOT_CYCLES + BLOCK_CYCLES + LATENCY_MARGIN)
      report_error($sformatf("beam %0d block %0d: last cell %0d cycles after its hand-over or the previous block, over %0d",
                             beam, block, latency, (BEAMS - 1) * SLOT_CYCLES + BLOCK_CYCLES + LATENCY_MARGIN));
  endfunction

  function automatic void check_beat(logic [1:0] kind, logic [2:0] beam, logic last, logic [63:0] data);
    int s;
    longint previous_cells;
    expect_t entry;
    s = stream_of(kind, beam);
    received_beats++;
    if (kind <= 2'd1) begin
      count_cells(kind, beam);
      previous_cells = epoch_cells[beam];
      epoch_cells[beam] += (kind == 2'd0) ? 2 : 1;
      if (epoch_cells[beam] / CELLS_PER_BLOCK != previous_cells / CELLS_PER_BLOCK)
        check_latency(beam, int'(epoch_cells[beam] / CELLS_PER_BLOCK) - 1);
    end else if (kind == 2'd2)
      readback_received[beam]++;
    else
      readback_received[8]++;
    if (kind == 2'd2)
      note_readback(beam, last, data);
    if (stream_head[s] < 0 || expect_store[stream_head[s]].epoch != current_epoch) begin
      report_error($sformatf("unexpected beat on %s: type %0d beam %0d last %0d data %h",
                             stream_name(s), kind, beam, last, data));
      return;
    end
    entry = pop_expect(s);
    captured_data = data;
    if (entry.kind != kind || entry.beam != beam || entry.last != last || ((entry.data ^ data) & entry.mask) != '0)
      report_error($sformatf("%s: got type %0d beam %0d last %0d data %h, expected type %0d beam %0d last %0d data %h",
                             stream_name(s), kind, beam, last, data, entry.kind, entry.beam, entry.last, entry.data));
  endfunction

  // Core domain monitor. At a rising edge the outputs still show the cycle
  // before it, and the port reset reaches the logic three edges after it
  // is first sampled low.
  always @(posedge clk_core) begin
    bit in_reset_before;
    bit known;

    core_reset_samples <= {core_reset_samples[6:0], rst_core_n};
    core_samples_taken <= core_samples_taken + 1;
    known = core_samples_taken >= 4;
    in_reset_before = known && !core_reset_samples[3];
    if (in_reset_before)
      core_reset_acted <= 1'b1;

    // ports held low in reset
    if (in_reset_before && (in_ready || out_valid))
      report_error($sformatf("in_ready %0d out_valid %0d while the core logic is in reset", in_ready, out_valid));

    // in_ready after the reset
    if (rst_core_n && !core_reset_samples[0] && known)
      ready_deadline <= core_cycle + 8;
    else if (!rst_core_n)
      ready_deadline <= -1;
    else if (ready_deadline >= 0) begin
      if (in_ready)
        ready_deadline <= -1;
      else if (core_cycle >= ready_deadline) begin
        report_error("in_ready not back within 8 cycles after rst_core_n rises");
        ready_deadline <= -1;
      end
    end

    // egress beats hold until taken
    if (held_valid && core_reset_acted && !in_reset_before) begin
      if (!out_valid)
        report_error("out_valid fell before its beat was taken");
      else if ({out_type, out_beam, out_last, out_data} != held_beat)
        report_error($sformatf("egress beat changed while waiting: %h became %h", held_beat,
                               {out_type, out_beam, out_last, out_data}));
    end
    in_taken <= in_valid && in_ready;
    held_valid <= out_valid && !out_ready;
    held_beat <= {out_type, out_beam, out_last, out_data};

    if (trace && in_valid && in_ready)
      $display("%0d in  type %0d beam %0d data %h", core_cycle, in_type, in_beam, in_data);
    if (trace && out_valid && out_ready)
      $display("%0d out type %0d beam %0d last %0d data %h", core_cycle, out_type, out_beam, out_last, out_data);

    // egress beats against the expectations
    if (out_valid && out_ready && core_reset_acted && !in_reset_before && checking)
      check_beat(out_type, out_beam, out_last, out_data);
  end

  // Recording bus: random traffic, and rec_out checked in every cycle
  // against rec_in two cycles earlier and the reset as the synchronizer
  // passes it on.
  function automatic bit rec_in_reset(int edges_back);
    return !rec_reset_history[(rec_cycle - edges_back) % 8];
  endfunction

  always @(posedge clk_rec) begin
    int slot;
    bit stage2_reset;
    bit stage1_reset;
    logic expected_valid;
    logic [255:0] random_data;

    slot = int'(rec_cycle % 8);
    rec_valid_history[slot] = rec_in_valid;
    rec_data_history[slot] = rec_in_data;
    rec_reset_history[slot] = rst_rec_n;

    // output after the previous edge
    if (rec_cycle >= 6) begin
      stage2_reset = rec_in_reset(4);
      stage1_reset = rec_in_reset(5);
      expected_valid = !stage2_reset && !stage1_reset && rec_valid_history[(rec_cycle - 2) % 8];
      rec_checked++;
      if (rec_out_valid !== expected_valid)
        report_error($sformatf("rec_out_valid %0d, expected %0d", rec_out_valid, expected_valid));
      else if (!stage2_reset && !stage1_reset && rec_out_data !== rec_data_history[(rec_cycle - 2) % 8])
        report_error("rec_out_data differs from rec_in_data two clk_rec cycles earlier");
      if (expected_valid)
        rec_transfers++;
    end

    // reset port
    if (rec_reset_request != rec_reset_request_seen) begin
      rec_reset_request_seen = rec_reset_request;
      if (rec_reset_request_length > rec_reset_left)
        rec_reset_left = rec_reset_request_length;
    end
    if (rec_manual)
      rst_rec_n <= rec_manual_reset_n;
    else if (rec_reset_left > 0) begin
      rst_rec_n <= 1'b0;
      rec_reset_left--;
      if (rec_reset_left == 0)
        rec_force_left = 6;
    end else
      rst_rec_n <= 1'b1;

    // traffic
    for (int w = 0; w < 8; w++)
      random_data[32*w+:32] = $urandom;
    rec_in_data <= random_data;
    if (rec_cycle % 64 == 0)
      case ($urandom_range(0, 4))
        0: rec_valid_percent = 0;
        1: rec_valid_percent = 10;
        2: rec_valid_percent = 50;
        3: rec_valid_percent = 90;
        default: rec_valid_percent = 100;
      endcase
    if (rec_manual)
      rec_in_valid <= rec_manual_valid;
    else if (rec_force_left > 0) begin
      rec_in_valid <= 1'b1;
      rec_force_left--;
    end else
      rec_in_valid <= ($urandom_range(0, 99) < rec_valid_percent);
  end

  task automatic rec_reset(int cycles);
    rec_reset_request_length = cycles;
    rec_reset_request++;
  endtask

  // ingress
  task automatic tick();
    @(negedge clk_core);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count)
      tick();
  endtask

  // What the ingress beats so far must produce: readback beats of the
  // reads, and 128 cells for every block handed over. A DRAIN waits for
  // these, since the expectations of later beats share its epoch.
  function automatic void hand_over(logic [2:0] beam);
    handover_cycle[beam][blocks_handed[beam] % 16] = core_cycle;
    blocks_handed[beam]++;
  endfunction

  function automatic void track_run(logic [2:0] beam, bit run);
    if (run && !track_running[beam]) begin
      track_running[beam] = 1'b1;
      track_waiting_sweep[beam] = 1'b1;
    end else if (!run && track_running[beam]) begin
      track_running[beam] = 1'b0;
      track_waiting_sweep[beam] = 1'b0;
      if (track_full[beam]) begin
        track_full[beam] = 1'b0;
        hand_over(beam);
      end
      if (track_beats[beam] != 0)
        track_finishing[beam] = 1'b1;
    end
  endfunction

  function automatic void track_sample(logic [2:0] beam, bit sweep);
    if (track_finishing[beam]) begin
      track_beats[beam]++;
      if (track_beats[beam] == 256) begin
        track_beats[beam] = 0;
        track_finishing[beam] = 1'b0;
        hand_over(beam);
      end
      return;
    end
    if (!track_running[beam])
      return;
    if (track_waiting_sweep[beam]) begin
      if (!sweep)
        return;
      track_waiting_sweep[beam] = 1'b0;
      track_beats[beam] = 0;
    end
    if (track_full[beam]) begin
      track_full[beam] = 1'b0;
      hand_over(beam);
    end
    track_beats[beam]++;
    if (track_beats[beam] == 256) begin
      track_beats[beam] = 0;
      track_full[beam] = 1'b1;
    end
  endfunction

  function automatic void track_word(logic [15:0] address, logic [31:0] value);
    if (!track_global && address == 16'h0000)
      track_run(track_beam, value[0]);
    if (!track_global && case_extra_idle && extra_beam(track_beam))
      extra_write(track_beam, address, value);
  endfunction

  function automatic void note_ingress(logic [1:0] kind, logic [2:0] beam, logic [63:0] data);
    int beats;
    if (kind <= 2'd1)
      track_sample(beam, kind == 2'd1);
    else if (kind == 2'd2) begin
      if (track_words_left > 0) begin
        track_word(track_address, data[31:0]);
        if (track_words_left > 1)
          track_word(track_address + 16'd1, data[63:32]);
        track_address += 16'd2;
        track_words_left -= 2;
      end
    end else begin
      track_words_left = 0;
      beats = (int'(data[55:48]) + 2) / 2;
      if (data[63:60] == 4'd1) begin
        track_words_left = int'(data[55:48]) + 1;
        track_global = data[59];
        track_beam = beam;
        track_address = data[15:0];
      end else if (data[63:60] == 4'd2 && data[59])
        readback_requested[8] += beats;
      else if (data[63:60] == 4'd2) begin
        if (case_extra_idle && extra_beam(beam))
          expect_extra_read(beam, data[15:0], int'(data[55:48]) + 1);
        readback_requested[beam] += beats;
        read_is_pass_cycles[beam][read_tail[beam] % 256] = data[15:0] == 16'h0004;
        read_tail[beam]++;
      end
    end
  endfunction

  function automatic bit sent_drained();
    for (int b = 0; b < 8; b++) begin
      if (epoch_cells[b] < CELLS_PER_BLOCK * blocks_handed[b] && !stream_drained(b))
        return 1'b0;
      if (readback_received[b] < readback_requested[b] && !stream_drained(8 + b))
        return 1'b0;
    end
    return readback_received[8] >= readback_requested[8] || stream_drained(GLOBAL_STREAM);
  endfunction

  function automatic void show_drain_targets();
    for (int b = 0; b < 8; b++)
      if (epoch_cells[b] < CELLS_PER_BLOCK * blocks_handed[b] || readback_received[b] < readback_requested[b])
        $display("drain: beam %0d has %0d of %0d cells and %0d of %0d readback beats", b, epoch_cells[b],
                 CELLS_PER_BLOCK * blocks_handed[b], readback_received[b], readback_requested[b]);
    if (readback_received[8] < readback_requested[8])
      $display("drain: %0d of %0d global readback beats", readback_received[8], readback_requested[8]);
  endfunction

  task automatic present(logic [1:0] kind, logic [2:0] beam, logic [63:0] data);
    in_valid = 1'b1;
    in_type = kind;
    in_beam = beam;
    in_data = data;
  endtask

  // Drive one beat and return in the cycle after the edge that takes it.
  task automatic send_beat(logic [1:0] kind, logic [2:0] beam, logic [63:0] data);
    present(kind, beam, data);
    do
      tick();
    while (!in_taken);
    note_ingress(kind, beam, data);
    in_valid = 1'b0;
  endtask

  task automatic drain(string where);
    waiting_for = where;
    while (!epoch_drained())
      tick();
    waiting_for = "";
  endtask

  task automatic drain_sent();
    waiting_for = "DRAIN";
    while (!epoch_drained() && !sent_drained())
      tick();
    waiting_for = "";
  endtask

  task automatic core_reset(int cycles);
    rst_core_n = 1'b0;
    in_valid = 1'b0;
    wait_cycles(cycles);
    rst_core_n = 1'b1;
    next_epoch();
  endtask

  // out_ready low at the next edges
  task automatic stall(longint cycles);
    if (core_cycle + 1 + cycles > stall_until)
      stall_until = core_cycle + 1 + cycles;
  endtask

  // file loading
  task automatic load_file(string path, bit is_stimulus);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s", path));
      finish_fail();
    end
    $fclose(fd);
    if (is_stimulus) begin
      foreach (stim_memory[i])
        stim_memory[i] = '1;
      $readmemh(path, stim_memory);
    end else begin
      foreach (expect_memory[i])
        expect_memory[i] = '1;
      $readmemh(path, expect_memory);
    end
  endtask

  task automatic load_expectations(string path);
    int epoch;
    logic [79:0] line;
    load_file(path, 1'b0);
    epoch = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      line = expect_memory[i];
      case (line[79:76])
        4'd0: begin
          $display("expectations: %0d beats in %0d epoch(s) from %s", expectations_left(), epoch + 1, path);
          return;
        end
        4'd1: begin
          if (!(case_extra_idle && extra_beam(line[73:71]) && line[75:74] == 2'd2))
            add_expect(line[75:74], line[73:71], line[70], line[63:0], ALL_BITS, epoch);
          if (line[75:74] <= 2'd1)
            range_expected[line[73:71]] = 1'b1;
          if (line[75:74] <= 2'd2 && mirror_of(line[73:71]) >= 0) begin
            add_expect(line[75:74], 3'(mirror_of(line[73:71])), line[70], line[63:0], ALL_BITS, epoch);
            if (line[75:74] <= 2'd1)
              range_expected[mirror_of(line[73:71])] = 1'b1;
          end
        end
        4'd2: epoch++;
        default: begin
          report_error($sformatf("%s entry %0d: bad op %h (or no END)", path, i, line[79:76]));
          finish_fail();
        end
      endcase
    end
    report_error($sformatf("%s has no END", path));
    finish_fail();
  endtask

  // power-up reset, both domains at their minimum
  task automatic power_up();
    rst_core_n = 1'b0;
    rec_reset(REC_RESET_MIN);
    wait_cycles(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    checking = 1'b1;
  endtask

  // nominal length of the stimulus, for the watchdog
  function automatic longint stimulus_cycles();
    longint cycles;
    cycles = 0;
    for (int i = 0; i < STIM_DEPTH && stim_memory[i][79:76] != 4'd0; i++)
      case (stim_memory[i][79:76])
        4'd1: cycles += 1;
        4'd2, 4'd3, 4'd4: cycles += stim_memory[i][31:0];
        4'd6: cycles += 20000;
        default: ;
      endcase
    return cycles;
  endfunction

  // case adaptation to the beams built
  function automatic bit extra_beam(logic [2:0] beam);
    return int'(beam) >= CASE_BEAMS && int'(beam) < BEAMS;
  endfunction

  function automatic int mirror_of(logic [2:0] beam);
    if (!case_mirrored || BEAMS - 1 - int'(beam) < CASE_BEAMS)
      return -1;
    return BEAMS - 1 - int'(beam);
  endfunction

  function automatic void choose_adaptation();
    bit addressed;
    logic [79:0] line;
    addressed = 1'b0;
    for (int i = 0; i < STIM_DEPTH && stim_memory[i][79:76] != 4'd0; i++) begin
      line = stim_memory[i];
      if (line[79:76] == 4'd1 && extra_beam(line[73:71]) && (line[75:74] <= 2'd1 || (line[75:74] == 2'd3 && !line[59])))
        addressed = 1'b1;
    end
    case_extra_idle = addressed;
    case_mirrored = BEAMS > CASE_BEAMS && !addressed;
    if (case_mirrored)
      $display("beams %0d to %0d repeat beams %0d to 0", CASE_BEAMS, BEAMS - 1, BEAMS - 1 - CASE_BEAMS);
    else if (case_extra_idle)
      $display("beams %0d to %0d are addressed by the case and stay stopped", CASE_BEAMS, BEAMS - 1);
  endfunction

  // Word of a global read as built: BEAMS, and the BEAM_STATUS bits of the extra beams
  function automatic logic [31:0] global_word(logic [15:0] address, logic [31:0] value);
    logic [31:0] word;
    word = value;
    if (address == 16'h0003)
      word = 32'(BEAMS);
    else if (address == 16'h0004)
      for (int b = CASE_BEAMS; b < BEAMS; b++)
        for (int field = 0; field < 3; field++)
          word[8 * field + b] = case_mirrored ? value[8 * field + BEAMS - 1 - b] : (field == 1);
    return word;
  endfunction

  // The global reads of the stimulus, in order, against the global readback expected
  function automatic void adapt_global_reads();
    int entry;
    int words;
    logic [15:0] address;
    logic [63:0] data;
    expect_t beat;
    entry = stream_head[GLOBAL_STREAM];
    for (int i = 0; i < STIM_DEPTH && stim_memory[i][79:76] != 4'd0; i++) begin
      data = stim_memory[i][63:0];
      if (stim_memory[i][79:76] != 4'd1 || stim_memory[i][75:74] != 2'd3 || data[63:60] != 4'd2 || !data[59])
        continue;
      words = int'(data[55:48]) + 1;
      address = data[15:0];
      for (int w = 0; w < words; w += 2) begin
        if (entry < 0) begin
          report_error("global reads of the stimulus outnumber the global readback expected");
          return;
        end
        beat = expect_store[entry];
        beat.data[31:0] = global_word(address + 16'(w), beat.data[31:0]);
        if (w + 1 < words)
          beat.data[63:32] = global_word(address + 16'(w + 1), beat.data[63:32]);
        expect_store[entry] = beat;
        entry = expect_next[entry];
      end
    end
    if (entry >= 0)
      report_error("global readback expected beyond the global reads of the stimulus");
  endfunction

  // An extra beam that the case addresses stays stopped: registers read back
  // their written bits or reset value, memory words what was written.
  function automatic logic [31:0] register_bits(logic [15:0] address);
    if (address == 16'h0000)
      return 32'h1;
    if (address >= 16'h0008 && address <= 16'h000A)
      return 32'h3FF;
    if (address == 16'h000B || address == 16'h000C)
      return 32'hFFFF;
    if (address == 16'h000E)
      return 32'h0F0F;
    if (address == 16'h000D || address == 16'h000F || (address >= 16'h0010 && address <= 16'h0027) ||
        (address >= 16'h0100 && address <= 16'h04FF))
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic void extra_write(logic [2:0] beam, logic [15:0] address, logic [31:0] value);
    if (address == 16'h0000 && value[0])
      report_error($sformatf("the case starts beam %0d, which it was not written for", beam));
    if (register_bits(address) != 32'h0)
      extra_words[int'(beam) * 65536 + int'(address)] = value & register_bits(address);
  endfunction

  function automatic void expect_extra_read(logic [2:0] beam, logic [15:0] address, int words);
    logic [31:0] values[$];
    logic [31:0] masks[$];
    logic [15:0] word_address;
    int key;
    for (int w = 0; w < words; w++) begin
      word_address = address + 16'(w);
      key = int'(beam) * 65536 + int'(word_address);
      if (extra_words.exists(key)) begin
        values.push_back(extra_words[key]);
        masks.push_back(32'hFFFF_FFFF);
      end else if (word_address >= 16'h0100 && word_address <= 16'h04FF) begin
        values.push_back(32'h0);
        masks.push_back(32'h0);
      end else begin
        values.push_back(beam_reset_value(int'(word_address)));
        masks.push_back(32'hFFFF_FFFF);
      end
    end
    expect_words(2'd2, beam, values, masks);
  endfunction

  // A mirrored write goes once its last body beat is sent, and not at all if a
  // header abandons it. Mirrored beats take the idle cycles that follow them,
  // so that each beam keeps the rate of the stimulus.
  task automatic replay_beat(logic [1:0] kind, logic [2:0] beam, logic [63:0] data);
    int mirror;
    if (kind == 2'd3)
      mirror_bodies_left = 0;
    send_beat(kind, beam, data);
    mirror = mirror_of(beam);
    if (kind == 2'd2 && mirror_bodies_left != 0) begin
      mirror_bodies.push_back(data);
      mirror_bodies_left--;
      if (mirror_bodies_left == 0) begin
        send_beat(2'd3, 3'(mirror_target), mirror_header);
        foreach (mirror_bodies[i])
          send_beat(2'd2, 3'(mirror_target), mirror_bodies[i]);
      end
    end else if (mirror >= 0 && (kind <= 2'd1 || (kind == 2'd3 && !data[59] && data[63:60] == 4'd2))) begin
      send_beat(kind, 3'(mirror), data);
      mirror_lead++;
    end else if (mirror >= 0 && kind == 2'd3 && !data[59] && data[63:60] == 4'd1) begin
      mirror_header = data;
      mirror_target = mirror;
      mirror_bodies.delete();
      mirror_bodies_left = (int'(data[55:48]) + 2) / 2;
    end
  endtask

  task automatic replay_idle(longint cycles);
    longint taken;
    taken = (mirror_lead < cycles) ? mirror_lead : cycles;
    mirror_lead -= int'(taken);
    wait_cycles(cycles - taken);
  endtask

  task automatic run_case();
    int index;
    logic [79:0] command;
    string stim_path;
    stim_path = {case_dir, "/", test_name, ".stim"};
    load_file(stim_path, 1'b1);
    choose_adaptation();
    load_expectations({case_dir, "/", test_name, ".expect"});
    if (BEAMS != CASE_BEAMS)
      adapt_global_reads();
    max_cycles = 200_000 + 2 * stimulus_cycles();
    void'($value$plusargs("max_cycles=%d", max_cycles));
    power_up();
    index = 0;
    forever begin
      command = stim_memory[index];
      case (command[79:76])
        4'd0: break;
        4'd1: replay_beat(command[75:74], command[73:71], command[63:0]);
        4'd2: replay_idle(command[31:0]);
        4'd3: stall(command[31:0]);
        4'd4: begin
          mirror_bodies_left = 0;
          core_reset(command[31:0]);
        end
        4'd5: rec_reset(command[31:0]);
        4'd6: drain_sent();
        default: begin
          report_error($sformatf("%s entry %0d: bad op %h (or no END)", stim_path, index, command[79:76]));
          finish_fail();
        end
      endcase
      index++;
      if (index >= STIM_DEPTH) begin
        report_error($sformatf("%s has no END", stim_path));
        finish_fail();
      end
    end
    $display("stimulus: %0d commands", index);
    drain("END");
    if (expectations_left() != 0)
      report_error($sformatf("%0d expected beats belong to epochs that the stimulus never reaches", expectations_left()));
    stall_until = -1;
    ready_mode = READY_HIGH;
    wait_cycles(QUIET_CYCLES);
  endtask

  // figures of the workload
  task automatic workload_figures();
    real lowest;
    bit found;
    logic [31:0] longest;
    found = 1'b0;
    lowest = 0.0;
    for (int b = 0; b < 8; b++) begin
      real rate;
      if (!range_expected[b])
        continue;
      if (block_ends[b] < 2) begin
        report_error($sformatf("beam %0d finished %0d block(s), too few to measure its rate", b, block_ends[b]));
        continue;
      end
      rate = 1000.0 * (4.0 * CELLS_PER_BLOCK * (block_ends[b] - 1)) / (block_end_last_ns[b] - block_end_first_ns[b]);
      $display("beam %0d: %0d cells, %0d blocks, %.3f MS/s", b, cells_sent[b], block_ends[b], rate);
      if (rate < REQUIRED_MSPS)
        report_error($sformatf("beam %0d sustains %.3f MS/s, below %.1f", b, rate, REQUIRED_MSPS));
      if (!found || rate < lowest)
        lowest = rate;
      found = 1'b1;
    end
    if (!found)
      report_error("no range lines to measure");
    if (pass_cycles_seen.size() == 0)
      report_error("no PASS_CYCLES readback seen");
    longest = 0;
    foreach (pass_cycles_seen[i])
      if (pass_cycles_seen[i] > longest)
        longest = pass_cycles_seen[i];
    if (found)
      $display("FIGURE beam_msps %.3f", lowest);
    if (pass_cycles_seen.size() != 0)
      $display("FIGURE fft_loop_cycles %0d", longest - 512);
  endtask

  // main
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("pce_tb: test %s, seed %0d, out_ready %0d%%", test_name, seed, ready_percent);

    case (test_name)
      "rec_pass": run_rec_pass();
      "resets": run_resets();
      "limits": run_limits();
      "stop_reload": run_stop_reload();
      "": begin
        report_error("no +test=NAME");
        finish_fail();
      end
      default: run_case();
    endcase

    if (test_name == "workload")
      workload_figures();
    if (latency_blocks != 0)
      $display("block latency: %0d blocks, largest %0d cycles (beam %0d), bound %0d", latency_blocks, latency_largest,
               latency_beam, (BEAMS - 1) * SLOT_CYCLES + BLOCK_CYCLES + LATENCY_MARGIN);
    $display("pce_tb: %0d beats checked, %0d dropped by resets, %0d recording cycles checked (%0d transfers), %0d core cycles",
             received_beats, dropped_beats, rec_checked, rec_transfers, core_cycle);
    if (error_count != 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

  // packets
  function automatic logic [63:0] header(logic [3:0] opcode, logic global, int words, logic [15:0] address);
    logic [7:0] length;
    length = 8'(words - 1);
    return {opcode, global, 3'b000, length, 32'h0, address};
  endfunction

  function automatic void expect_words(logic [1:0] kind, logic [2:0] beam, logic [31:0] words[$], logic [31:0] masks[$]);
    for (int i = 0; i < words.size(); i += 2) begin
      logic [63:0] data;
      logic [63:0] mask;
      data = {32'h0, words[i]};
      mask = {32'hFFFF_FFFF, masks[i]};
      if (i + 1 < words.size()) begin
        data[63:32] = words[i+1];
        mask[63:32] = masks[i+1];
      end
      add_expect(kind, beam, i + 2 >= words.size(), data, mask, current_epoch);
    end
  endfunction

  task automatic global_read(logic [15:0] address, logic [2:0] beam, logic [31:0] value, logic [31:0] mask);
    send_beat(2'd3, beam, header(4'd2, 1'b1, 1, address));
    expect_words(2'd3, beam, '{value}, '{mask});
  endtask

  task automatic global_write(logic [15:0] address, logic [31:0] value);
    send_beat(2'd3, 3'd0, header(4'd1, 1'b1, 1, address));
    send_beat(2'd2, 3'd0, {32'h0, value});
  endtask

  task automatic beam_read(logic [2:0] beam, logic [15:0] address, logic [31:0] words[$]);
    logic [31:0] masks[$];
    foreach (words[i])
      masks.push_back(32'hFFFF_FFFF);
    send_beat(2'd3, beam, header(4'd2, 1'b0, words.size(), address));
    expect_words(2'd2, beam, words, masks);
  endtask

  task automatic beam_write(logic [2:0] beam, logic [15:0] address, logic [31:0] words[$]);
    send_beat(2'd3, beam, header(4'd1, 1'b0, words.size(), address));
    for (int i = 0; i < words.size(); i += 2)
      send_beat(2'd2, beam, {(i + 1 < words.size()) ? words[i+1] : 32'h0, words[i]});
  endtask

  // registers of a stopped beam after reset
  function automatic logic [31:0] beam_reset_value(int address);
    case (address)
      1: return 32'h1;
      9: return 32'd256;
      10: return 32'd512;
      11: return 32'd128;
      12: return 32'd512;
      13: return 32'hFFFF_0000;
      14: return 32'h0000_0804;
      15: return 32'h0001_0000;
      default: return (address >= 16 && address < 40) ? 32'hFFFF_FFFF : 32'h0;
    endcase
  endfunction

  task automatic read_reset_values(logic [2:0] beam, int first, int count);
    logic [31:0] words[$];
    for (int a = first; a < first + count; a++)
      words.push_back(beam_reset_value(a));
    beam_read(beam, 16'(first), words);
  endtask

  // generated runs
  int beams_built = 0;

  function automatic logic [31:0] beam_mask();
    return (32'd1 << beams_built) - 1;
  endfunction

  task automatic check_idle_state();
    logic [31:0] stopped;
    stopped = beam_mask() << 8;
    global_read(16'h0001, 3'd0, 32'h0, 32'hFFFF_FFFF);
    global_read(16'h0002, 3'd1, 32'h0, 32'hFFFF_FFFF);
    global_read(16'h0004, 3'd2, stopped, beam_mask() * 32'h0001_0101);
  endtask

  task automatic read_beams_built();
    drain("ID read");
    global_read(16'h0003, 3'd4, 32'h0, 32'h0);
    drain("BEAMS read");
    beams_built = int'(captured_data[31:0]);
    if (beams_built != BEAMS) begin
      report_error($sformatf("BEAMS reads %0d, expected %0d", beams_built, BEAMS));
      finish_fail();
    end
    $display("BEAMS = %0d", beams_built);
  endtask

  function automatic logic [2:0] random_beam();
    return 3'($urandom_range(0, beams_built - 1));
  endfunction

  // Random beats of every type, with headers weighted towards short
  // accesses of real registers so that beams start and packets stay open.
  function automatic logic [68:0] random_beat();
    int pick;
    logic [1:0] kind;
    logic [2:0] beam;
    logic [63:0] data;
    logic [3:0] opcode;
    int words;
    logic [15:0] address;
    pick = $urandom_range(0, 99);
    beam = random_beam();
    data = {$urandom, $urandom};
    if (pick < 45)
      kind = ($urandom_range(0, 19) == 0) ? 2'd1 : 2'd0;
    else if (pick < 75)
      kind = 2'd2;
    else begin
      kind = 2'd3;
      pick = $urandom_range(0, 99);
      opcode = (pick < 45) ? 4'd1 : (pick < 90) ? 4'd2 : 4'($urandom);
      pick = $urandom_range(0, 99);
      words = (pick < 70) ? $urandom_range(1, 4) : (pick < 95) ? $urandom_range(5, 40) : $urandom_range(41, 256);
      pick = $urandom_range(0, 99);
      address = (pick < 30) ? 16'h0000 : (pick < 70) ? 16'($urandom_range(0, 16'h27)) :
                (pick < 85) ? 16'($urandom_range(16'h100, 16'h4FF)) : 16'($urandom);
      data = {opcode, ($urandom_range(0, 4) == 0), data[58:56], 8'(words - 1), data[47:16], address};
      if (opcode == 4'd1 && address == 16'h0000)
        data[59] = 1'b0;
    end
    return {kind, beam, data};
  endfunction

  task automatic random_traffic(int cycles);
    logic [68:0] beat;
    bit fresh;
    checking = 1'b0;
    fresh = 1'b1;
    repeat (cycles) begin
      if (fresh) begin
        if ($urandom_range(0, 99) < 70) begin
          beat = random_beat();
          present(beat[68:67], beat[66:64], beat[63:0]);
          fresh = 1'b0;
        end else
          in_valid = 1'b0;
      end
      tick();
      if (in_taken)
        fresh = 1'b1;
    end
    in_valid = 1'b0;
  endtask

  task automatic start_beams();
    for (int b = 0; b < beams_built; b++)
      if ($urandom_range(0, 1) == 1) begin
        beam_write(3'(b), 16'h0000, '{32'h1});
        send_beat(2'd1, 3'(b), {$urandom, $urandom});
        repeat ($urandom_range(1, 20))
          send_beat(2'd0, 3'(b), {$urandom, $urandom});
      end
  endtask

  // core reset alone, in mid-packet and mid-sweep
  task automatic core_reset_alone();
    logic [2:0] beam;
    checking = 1'b0;
    start_beams();
    random_traffic($urandom_range(200, 1500));
    beam = random_beam();
    send_beat(2'd3, beam, header(4'd1, 1'b0, 8, 16'h0008));
    send_beat(2'd2, beam, {$urandom, $urandom});
    send_beat(2'd2, beam, {$urandom, $urandom});
    core_reset(CORE_RESET_MIN);
    checking = 1'b1;
    global_read(16'h0000, random_beam(), ID_VALUE, 32'hFFFF_FFFF);
    send_beat(2'd2, beam, {$urandom, $urandom});
    send_beat(2'd2, beam, {$urandom, $urandom});
    repeat (4)
      send_beat(2'd0, random_beam(), {$urandom, $urandom});
    global_read(16'h0001, 3'd0, 32'h0000_0002, 32'hFFFF_FFFF);
    global_write(16'h0001, $urandom);
    read_reset_values(beam, 0, 40);
    check_idle_state();
    drain("after core reset");
  endtask

  // recording reset alone, with reads going on in the core domain
  task automatic rec_reset_alone();
    int start;
    start = $urandom_range(5, 30);
    checking = 1'b1;
    for (int i = 0; i < 40; i++) begin
      if (i == start)
        rec_reset(REC_RESET_MIN);
      global_read(16'h0000, random_beam(), ID_VALUE, 32'hFFFF_FFFF);
      wait_cycles($urandom_range(0, 3));
    end
    drain("reads during the recording reset");
  endtask

  // both resets together from a random state
  task automatic both_resets();
    checking = 1'b0;
    start_beams();
    random_traffic($urandom_range(100, 2000));
    rec_reset(REC_RESET_MIN);
    core_reset(CORE_RESET_MIN);
    checking = 1'b1;
    global_read(16'h0000, random_beam(), ID_VALUE, 32'hFFFF_FFFF);
    check_idle_state();
    drain("after both resets");
  endtask

  // rst_rec_n falls at each cycle offset of a single pass-through transfer
  task automatic rec_reset_offsets();
    @(negedge clk_rec);
    rec_manual_reset_n = 1'b1;
    rec_manual_valid = 1'b0;
    rec_manual = 1'b1;
    for (int offset = -5; offset <= 3; offset++) begin
      for (int i = -8; i < 16; i++) begin
        @(negedge clk_rec);
        rec_manual_valid = (i == 0) || (i >= offset + REC_RESET_MIN);
        rec_manual_reset_n = !(i >= offset && i < offset + REC_RESET_MIN);
      end
    end
    @(negedge clk_rec);
    rec_manual = 1'b0;
    repeat (8)
      @(negedge clk_rec);
  endtask

  // Hold egress low and send global reads until one waits at ingress.
  task automatic fill_egress(output int reads);
    int waited;
    ready_mode = READY_LOW;
    reads = 0;
    waited = 0;
    present(2'd3, 3'd0, header(4'd2, 1'b1, 1, 16'h0000));
    while (waited < 30) begin
      tick();
      if (in_taken) begin
        expect_words(2'd3, 3'd0, '{ID_VALUE}, '{32'hFFFF_FFFF});
        reads++;
        waited = 0;
        if (reads > 400) begin
          report_error("ingress never stalls while egress is held");
          finish_fail();
        end
      end else
        waited++;
    end
  endtask

  // rst_core_n falls in each cycle around an ingress handshake: the read
  // waiting at ingress is released through out_ready, and is taken, lost
  // or still waiting when the reset ends.
  task automatic core_reset_handshake();
    int reads;
    int calibration_reads;
    longint release_cycle;
    longint taken_cycle;
    longint fall_cycle;
    int delay;
    bit hit[3];
    bit waiting;

    hit = '{default: 1'b0};
    checking = 1'b1;
    core_reset(CORE_RESET_MIN);
    global_read(16'h0000, 3'd0, ID_VALUE, 32'hFFFF_FFFF);
    drain("before calibration");

    // calibration: when is the waiting read taken after the release
    fill_egress(calibration_reads);
    release_cycle = core_cycle + 10;
    taken_cycle = -1;
    while (taken_cycle < 0) begin
      if (core_cycle == release_cycle)
        ready_mode = READY_HIGH;
      tick();
      if (in_taken) begin
        taken_cycle = core_cycle;
        expect_words(2'd3, 3'd0, '{ID_VALUE}, '{32'hFFFF_FFFF});
        in_valid = 1'b0;
      end
    end
    delay = int'(taken_cycle - release_cycle);
    ready_mode = READY_NORMAL;
    drain("calibration");
    $display("handshake sweep: %0d reads fill egress, the waiting read is taken %0d cycles after the release",
             calibration_reads, delay);

    // The port falls in the cycle that ends with edge fall_cycle + 1.
    for (int offset = -7; offset <= 1; offset++) begin
      core_reset(CORE_RESET_MIN);
      global_read(16'h0000, 3'd0, ID_VALUE, 32'hFFFF_FFFF);
      drain("before the handshake");
      fill_egress(reads);
      if (reads != calibration_reads)
        $display("note: %0d reads fill egress at offset %0d", reads, offset);
      release_cycle = core_cycle + 10;
      fall_cycle = release_cycle + delay + offset - 1;
      waiting = 1'b1;
      taken_cycle = -1;
      while (core_cycle < fall_cycle + CORE_RESET_MIN) begin
        if (core_cycle == release_cycle)
          ready_mode = READY_HIGH;
        if (core_cycle == fall_cycle) begin
          rst_core_n = 1'b0;
          if (in_valid && !in_ready)
            hit[0] = 1'b1;
          else if (in_valid && in_ready)
            hit[1] = 1'b1;
          else if (taken_cycle == core_cycle)
            hit[2] = 1'b1;
        end
        tick();
        if (in_taken) begin
          taken_cycle = core_cycle;
          waiting = 1'b0;
          expect_words(2'd3, 3'd0, '{ID_VALUE}, '{32'hFFFF_FFFF});
          in_valid = 1'b0;
        end
      end
      rst_core_n = 1'b1;
      next_epoch();
      ready_mode = READY_NORMAL;
      if (waiting) begin
        do
          tick();
        while (!in_taken);
        expect_words(2'd3, 3'd0, '{ID_VALUE}, '{32'hFFFF_FFFF});
        in_valid = 1'b0;
      end else
        global_read(16'h0000, 3'd0, ID_VALUE, 32'hFFFF_FFFF);
      drain("after the handshake reset");
    end
    if (!hit[0] || !hit[1] || !hit[2])
      report_error($sformatf("handshake sweep missed a phase: valid before ready %0d, both %0d, after %0d",
                             hit[0], hit[1], hit[2]));
  endtask

  task automatic run_resets();
    power_up();
    global_read(16'h0000, 3'd5, ID_VALUE, 32'hFFFF_FFFF);
    read_beams_built();
    for (int b = 0; b < beams_built; b++)
      read_reset_values(3'(b), 0, 40);
    for (int b = beams_built; b < 8; b++)
      beam_read(3'(b), 16'h0000, '{32'h0, 32'h0, 32'h0});
    check_idle_state();
    drain("after power-up");

    repeat (2) begin
      core_reset_alone();
      rec_reset_alone();
      both_resets();
    end
    rec_reset_offsets();
    core_reset_handshake();
    drain("end");
    if (rec_checked < 1000)
      report_error("recording bus hardly checked");
  endtask

  // Input queue of one beam filled with one-word reads while egress is held.
  // A beam of the westmost column first fills every register of the egress
  // chain, so that the beam's readback waits only in buffers that every
  // partition has alike. Reads are then taken until the queues are full, and
  // the count shows the free entries that the partition's queue reports at
  // each fill level.
  task automatic fill_beam_queue(logic [2:0] beam, int gap, output int taken);
    logic [2:0] filler;
    int waited;
    filler = (beam == 3'd0) ? 3'd1 : 3'd0;
    ready_mode = READY_LOW;
    repeat (EGRESS_FILL) begin
      beam_read(filler, 16'h0009, '{32'd256});
      wait_cycles(SPACED_GAP);
    end
    wait_cycles(100);

    taken = 0;
    waited = 0;
    present(2'd3, beam, header(4'd2, 1'b0, 1, 16'h0009));
    while (waited < 64) begin
      tick();
      if (in_taken) begin
        expect_words(2'd2, beam, '{32'd256}, '{32'hFFFF_FFFF});
        taken++;
        waited = 0;
        in_valid = 1'b0;
        wait_cycles(gap);
        present(2'd3, beam, header(4'd2, 1'b0, 1, 16'h0009));
      end else
        waited++;
    end

    // the read left waiting goes once egress runs again
    ready_mode = READY_NORMAL;
    do
      tick();
    while (!in_taken);
    expect_words(2'd2, beam, '{32'd256}, '{32'hFFFF_FFFF});
    in_valid = 1'b0;
    drain("queue fill");
  endtask

  task automatic check_queue_fill();
    int taken;
    for (int b = 0; b < beams_built; b++) begin
      fill_beam_queue(3'(b), 0, taken);
      $display("beam %0d: %0d back-to-back reads taken while egress is held", b, taken);
      if (taken != BACK_TO_BACK_FILL)
        report_error($sformatf("beam %0d takes %0d back-to-back reads while egress is held, expected %0d",
                               b, taken, BACK_TO_BACK_FILL));
      fill_beam_queue(3'(b), SPACED_GAP, taken);
      $display("beam %0d: %0d spaced reads taken while egress is held", b, taken);
      if (taken != SPACED_FILL)
        report_error($sformatf("beam %0d takes %0d spaced reads while egress is held, expected %0d",
                               b, taken, SPACED_FILL));
    end
  endtask

  // Error counters. Every built beam runs without samples, so each memory
  // word that it is asked to write or read is refused, counted and read as
  // zero. Each parser event group is a write header, a header with a bad
  // opcode that abandons it and an orphan body beat, one event a beat. The
  // writes carry one or two body beats to the upper half of the beams, and
  // 256-word reads of the lower half meanwhile use egress, which would
  // otherwise stay idle. Reads and body beats never share a beam, because a
  // read held up by egress would hold the body beats behind it.
  int refused_words[8] = '{default: 0};
  int closing_step[8] = '{default: 0};

  function automatic void expect_zero_words(logic [2:0] beam, int words);
    int beats;
    beats = (words + 1) / 2;
    for (int i = 0; i < beats; i++)
      add_expect(2'd2, beam, i == beats - 1, 64'h0, ALL_BITS, current_epoch);
  endfunction

  task automatic refused_read(logic [2:0] beam, int words);
    send_beat(2'd3, beam, header(4'd2, 1'b0, words, 16'h0100));
    expect_zero_words(beam, words);
    refused_words[beam] += words;
  endtask

  // Up to 0xFFFE in bulk, then one word to 0xFFFF and 256 more that must
  // leave it there, each followed by a read of ERRORS.
  task automatic refused_read_step(logic [2:0] beam);
    case (closing_step[beam])
      0: begin
        if (refused_words[beam] < REFUSED_BULK)
          refused_read(beam, (REFUSED_BULK - refused_words[beam] < 256) ? REFUSED_BULK - refused_words[beam] : 256);
      end
      1: beam_read(beam, 16'h0002, '{32'h0000_FFFE});
      2: refused_read(beam, 1);
      3: beam_read(beam, 16'h0002, '{32'h0000_FFFF});
      4: refused_read(beam, 256);
      5: beam_read(beam, 16'h0002, '{32'h0000_FFFF});
      default: ;
    endcase
    if (closing_step[beam] != 0 || refused_words[beam] == REFUSED_BULK)
      closing_step[beam]++;
  endtask

  task automatic parser_error_event(logic [2:0] beam, int body_beats);
    send_beat(2'd3, beam, header(4'd1, 1'b0, 256, 16'h0100));
    repeat (body_beats) begin
      if (closing_step[beam] == 0 && REFUSED_BULK - refused_words[beam] >= 2) begin
        send_beat(2'd2, 3'($urandom), {$urandom, $urandom});
        refused_words[beam] += 2;
      end
    end
    send_beat(2'd3, random_beam(), header(($urandom_range(0, 3) == 0) ? 4'd0 : 4'($urandom_range(3, 15)),
                                           1'($urandom), $urandom_range(1, 256), 16'($urandom)));
    send_beat(2'd2, random_beam(), {$urandom, $urandom});
  endtask

  task automatic check_parser_counters(logic [15:0] value);
    wait_cycles(8);
    global_read(16'h0001, 3'd0, {value, value}, 32'hFFFF_FFFF);
    global_read(16'h0002, 3'd0, {16'h0, value}, 32'hFFFF_FFFF);
  endtask

  task automatic saturate_counters();
    int events;
    int event_beam;
    int read_beam;
    int half;
    bit beams_done;
    half = beams_built / 2;
    events = 0;
    event_beam = 0;
    read_beam = 0;
    refused_words = '{default: 0};
    closing_step = '{default: 0};
    for (int b = 0; b < beams_built; b++)
      beam_write(3'(b), 16'h0000, '{32'h1});

    forever begin
      beams_done = 1'b1;
      for (int b = 0; b < beams_built; b++)
        beams_done &= closing_step[b] > 5;
      if (beams_done && events >= PARSER_EVENTS)
        break;
      if (events < PARSER_EVENTS) begin
        parser_error_event(3'(half + event_beam), 1 + events % 2);
        event_beam = (event_beam + 1) % (beams_built - half);
        events++;
        if (events == 32'hFFFE)
          check_parser_counters(16'hFFFE);
        else if (events == 32'hFFFF)
          check_parser_counters(16'hFFFF);
      end
      if (events >= PARSER_EVENTS || events % EVENTS_PER_READ == 0) begin
        refused_read_step(3'(read_beam));
        read_beam = (read_beam + 1) % ((events >= PARSER_EVENTS) ? beams_built : half);
      end
    end
    check_parser_counters(16'hFFFF);
    drain("saturated counters");
    $display("error counters saturated by cycle %0d", core_cycle);

    // error flags, then each counter cleared by its own write
    wait_cycles(600);
    global_read(16'h0004, 3'd0, beam_mask() << 16, 32'hFFFF_FFFF);
    global_write(16'h0001, $urandom);
    global_read(16'h0001, 3'd0, 32'h0, 32'hFFFF_FFFF);
    global_read(16'h0002, 3'd0, 32'h0000_FFFF, 32'hFFFF_FFFF);
    global_write(16'h0002, $urandom);
    for (int b = 0; b < beams_built; b++) begin
      beam_write(3'(b), 16'h0002, '{$urandom});
      beam_read(3'(b), 16'h0002, '{32'h0});
      beam_write(3'(b), 16'h0000, '{32'h0});
    end
    wait_cycles(600);
    check_idle_state();
    drain("counters cleared");
  endtask

  // Start order. Beam 3 hands a block over alone and is started at once;
  // beams 1 and 5 hand theirs over before the next slot, which must go to
  // beam 5, the next after beam 3, and not to the lowest beam waiting. The
  // blocks are reset away long before their first cell.
  task automatic check_start_order();
    logic [2:0] order[3];
    logic [31:0] running;
    logic [31:0] busy;
    longint first_handover;
    order = '{3'd3, 3'd1, 3'd5};
    running = 32'h2A;
    busy = 32'h28;
    core_reset(CORE_RESET_MIN);
    foreach (order[i])
      beam_write(order[i], 16'h0000, '{32'h1});
    for (int n = 0; n < 256; n++)
      foreach (order[i])
        send_beat((n == 0) ? 2'd1 : 2'd0, order[i], {$urandom, $urandom});
    wait_cycles(600);

    send_beat(2'd0, order[0], {$urandom, $urandom});
    first_handover = core_cycle;
    wait_cycles(100);
    send_beat(2'd0, order[1], {$urandom, $urandom});
    send_beat(2'd0, order[2], {$urandom, $urandom});
    wait_cycles(first_handover + SLOT_CYCLES + 400 - core_cycle);
    global_read(16'h0004, 3'd0, ((beam_mask() & ~running) << 8) | busy, 32'hFFFF_FFFF);
    drain("start order");
    $display("start order: BEAM_STATUS read %0d cycles after beam 3's hand-over", core_cycle - first_handover);
    core_reset(CORE_RESET_MIN);
  endtask

  task automatic run_limits();
    run_case();
    max_cycles = core_cycle + 600_000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    ready_mode = READY_NORMAL;
    core_reset(CORE_RESET_MIN);
    read_beams_built();
    check_queue_fill();
    saturate_counters();
    check_start_order();
    drain("end");
  endtask

  // Register copy at a block start. One beam runs on a level of 2,048 with a
  // tone of 1,024 at bin 32, and each band passes a single bin through a
  // replica word of its own phase, so that every cell shows its band: (+M, 0)
  // from band 0, (0, +M) from band 1 and (-M, 0) from band 2, M being 2,048 in
  // the first block (zero overlap) and 4,096 after it. One range line runs
  // through every block, so block k starts at range 128 k.
  localparam int COPY_LEVEL = 2048;
  localparam int COPY_TONE = 1024;
  localparam int COPY_TONE_BIN = 32;
  localparam int COPY_TOLERANCE = 8;
  localparam int COPY_FIRST_DELAY = 2;
  localparam int COPY_LAST_DELAY = 8;
  localparam int COPY_DELAYS = COPY_LAST_DELAY - COPY_FIRST_DELAY + 1;
  localparam int COPY_SETTLE = 40;
  localparam int COPY_ZONE1 = 40;
  localparam int COPY_ZONE2 = 90;
  localparam logic [9:0] COPY_BAND1_START = 10'd944;
  localparam logic [31:0] COPY_LEVEL_BIT = 32'h0001_0000;

  // outcomes of a block
  localparam int COPY_OLD = 0;
  localparam int COPY_NEW = 1;
  localparam int COPY_SPLIT = 2;
  localparam int COPY_OTHER = 3;

  typedef logic [31:0] word_list_t[$];

  logic [2:0] copy_beam = '0;
  bit copy_capture = 1'b0;
  logic [31:0] copy_cells[$];

  always @(posedge clk_core)
    if (copy_capture && out_valid && out_ready && out_type <= 2'd1 && out_beam == copy_beam) begin
      copy_cells.push_back(out_data[31:0]);
      if (out_type == 2'd0)
        copy_cells.push_back(out_data[63:32]);
    end

  function automatic logic [31:0] copy_sample(int n);
    real angle;
    int re;
    int im;
    angle = 2.0 * 3.141592653589793 * real'(COPY_TONE_BIN * (n % 1024)) / 1024.0;
    re = COPY_LEVEL + $rtoi($floor(COPY_TONE * $cos(angle) + 0.5));
    im = $rtoi($floor(COPY_TONE * $sin(angle) + 0.5));
    return {16'(im), 16'(re)};
  endfunction

  // The tone repeats every 32 samples, so every block carries the same beats.
  function automatic logic [63:0] copy_beat(int index);
    return {copy_sample(2 * index + 1), copy_sample(2 * index)};
  endfunction

  function automatic word_list_t twiddle_words();
    word_list_t words;
    real angle;
    int re;
    int im;
    for (int t = 0; t < 256; t++) begin
      angle = 2.0 * 3.141592653589793 * real'(t) / 1024.0;
      re = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
      im = $rtoi($floor(-32767.0 * $sin(angle) + 0.5));
      words.push_back({16'(im), 16'(re)});
    end
    return words;
  endfunction

  // Replica bin 0 of band 0 is +16384, of band 1 +16384j and of band 2
  // -16384. Band 1 also has +16384 at bins 80 and 112 for the mask steps.
  function automatic word_list_t replica_words(int band);
    word_list_t words;
    for (int m = 0; m < 256; m++)
      words.push_back(32'h0);
    case (band)
      0: words[0] = 32'h0000_4000;
      1: begin
        words[0] = 32'h4000_0000;
        words[80] = 32'h0000_4000;
        words[112] = 32'h0000_4000;
      end
      default: words[0] = 32'h0000_C000;
    endcase
    return words;
  endfunction

  // The 32 processing registers from 0x0008. Every band starts at bin 0 and
  // passes that bin alone, the noise window is empty and both zones are 0.
  // The mask set sends every cell to band 1 and starts band 1 at bin 944, so
  // that the level falls in its bin 80 (MASK1 word 2) and the tone in bin 112
  // (word 3); the level's bit is set and the tone's clear, or the reverse.
  function automatic word_list_t copy_settings(bit mask_set, bit tone);
    word_list_t words;
    for (int i = 0; i < 32; i++)
      words.push_back(32'h0);
    words[6] = 32'h0000_0804;
    words[7] = 32'h0001_0000;
    words[8] = 32'h1;
    words[24] = 32'h1;
    if (mask_set) begin
      words[1] = 32'(COPY_BAND1_START);
      words[4] = 32'h0000_FFFF;
      words[18] = tone ? 32'h0 : COPY_LEVEL_BIT;
      words[19] = tone ? COPY_LEVEL_BIT : 32'h0;
    end else
      words[16] = 32'h1;
    return words;
  endfunction

  function automatic bit near(int value, int target);
    return value >= target - COPY_TOLERANCE && value <= target + COPY_TOLERANCE;
  endfunction

  function automatic int cell_band(logic [31:0] word, int level);
    int re;
    int im;
    re = int'(signed'(word[15:0]));
    im = int'(signed'(word[31:16]));
    if (near(re, level) && near(im, 0))
      return 0;
    if (near(re, 0) && near(im, level))
      return 1;
    if (near(re, -level) && near(im, 0))
      return 2;
    return -1;
  endfunction

  // cells of one block as runs of bands, for the log
  function automatic string band_runs(int bands[CELLS_PER_BLOCK]);
    string text;
    int first;
    text = "";
    first = 0;
    for (int c = 1; c <= CELLS_PER_BLOCK; c++)
      if (c == CELLS_PER_BLOCK || bands[c] != bands[first]) begin
        text = {text, (first == 0) ? "" : ", ", $sformatf("%0d-%0d ", first, c - 1),
                (bands[first] < 0) ? "no band" : $sformatf("band %0d", bands[first])};
        first = c;
      end
    return text;
  endfunction

  // A block with new zones has cells 0 to 39 from band 0, 40 to 89 from
  // band 1 and the rest from band 2; with old zones every cell is from band 2.
  function automatic int zone_outcome(int block, output string runs);
    int bands[CELLS_PER_BLOCK];
    bit old_set;
    bit new_set;
    bit split;
    old_set = 1'b1;
    new_set = 1'b1;
    split = 1'b1;
    for (int c = 0; c < CELLS_PER_BLOCK; c++) begin
      bands[c] = cell_band(copy_cells[block * CELLS_PER_BLOCK + c], (block == 0) ? COPY_LEVEL : 2 * COPY_LEVEL);
      old_set &= bands[c] == 2;
      new_set &= bands[c] == ((c < COPY_ZONE1) ? 0 : (c < COPY_ZONE2) ? 1 : 2);
      split &= bands[c] == ((c < COPY_ZONE1) ? 0 : 2);
    end
    runs = band_runs(bands);
    return old_set ? COPY_OLD : new_set ? COPY_NEW : split ? COPY_SPLIT : COPY_OTHER;
  endfunction

  // Every cell of a mask block comes from band 1: the level alone (magnitude
  // 4,096) with the old words 2 and 3, the tone alone (2,048) with the new
  // ones, and nothing with a new word 2 and an old word 3.
  function automatic int mask_outcome(int block, output string runs);
    int counts[4];
    int re;
    int im;
    longint power;
    counts = '{default: 0};
    for (int c = 0; c < CELLS_PER_BLOCK; c++) begin
      re = int'(signed'(copy_cells[block * CELLS_PER_BLOCK + c][15:0]));
      im = int'(signed'(copy_cells[block * CELLS_PER_BLOCK + c][31:16]));
      power = longint'(re) * re + longint'(im) * im;
      if (power >= longint'(2 * COPY_LEVEL - COPY_TOLERANCE) ** 2 && power <= longint'(2 * COPY_LEVEL + COPY_TOLERANCE) ** 2)
        counts[COPY_OLD]++;
      else if (power >= longint'(COPY_TONE * 2 - COPY_TOLERANCE) ** 2 && power <= longint'(COPY_TONE * 2 + COPY_TOLERANCE) ** 2)
        counts[COPY_NEW]++;
      else if (near(re, 0) && near(im, 0))
        counts[COPY_SPLIT]++;
      else
        counts[COPY_OTHER]++;
    end
    runs = $sformatf("%0d cells of the level, %0d of the tone, %0d empty, %0d other", counts[COPY_OLD],
                     counts[COPY_NEW], counts[COPY_SPLIT], counts[COPY_OTHER]);
    for (int outcome = COPY_OLD; outcome <= COPY_SPLIT; outcome++)
      if (counts[outcome] == CELLS_PER_BLOCK)
        return outcome;
    return COPY_OTHER;
  endfunction

  task automatic expect_copy_block(bit ends_line);
    for (int i = 0; i < CELLS_PER_BLOCK / 2; i++)
      add_expect(2'd0, copy_beam, ends_line && i == CELLS_PER_BLOCK / 2 - 1, 64'h0, 64'h0, current_epoch);
  endtask

  // Hand block `block` over with the next block's first beat at cycle T, and
  // send the write so that its one body beat (ZONE1 and ZONE2) is taken at
  // T + delay.
  task automatic zone_step(int block, int delay, output int taken);
    longint handover;
    send_beat(2'd0, copy_beam, copy_beat(0));
    handover = core_cycle;
    send_beat(2'd3, copy_beam, header(4'd1, 1'b0, 2, 16'h000B));
    wait_cycles(delay - 2);
    send_beat(2'd2, copy_beam, {32'(CELLS_PER_BLOCK * block + COPY_ZONE2), 32'(CELLS_PER_BLOCK * block + COPY_ZONE1)});
    taken = int'(core_cycle - handover);
  endtask

  // The same with a write of all 32 processing registers, whose body beat 9
  // (MASK1 words 2 and 3) is taken at T + delay. Beats 0 to 8 go well ahead
  // of the hand-over, so that the partition has written them before it takes
  // the sample beat.
  task automatic mask_step(int delay, output int taken);
    word_list_t words;
    longint handover;
    words = copy_settings(1'b1, 1'b1);
    send_beat(2'd3, copy_beam, header(4'd1, 1'b0, 32, 16'h0008));
    for (int i = 0; i < 9; i++)
      send_beat(2'd2, copy_beam, {words[2*i+1], words[2*i]});
    wait_cycles(COPY_SETTLE);
    send_beat(2'd0, copy_beam, copy_beat(0));
    handover = core_cycle;
    wait_cycles(delay - 1);
    send_beat(2'd2, copy_beam, {words[19], words[18]});
    taken = int'(core_cycle - handover);
    for (int i = 10; i < 16; i++)
      send_beat(2'd2, copy_beam, {words[2*i+1], words[2*i]});
  endtask

  // ZONE1 and ZONE2 are stepped first, then MASK1 words 2 and 3, each with the
  // body beat taken 2 to 8 cycles after the hand-over. The split can
  // only fall where the copy meets the beat, so each sweep must show blocks
  // with the old words and blocks with the new.
  task automatic check_register_copy();
    int steps;
    int delay;
    int taken;
    int outcome;
    int seen[2][4];
    bit mask_part;
    string runs;
    string part;
    string splits[2];
    string outcome_name[4] = '{"both words old", "both words new", "split", "unrecognized"};

    core_reset(CORE_RESET_MIN);
    read_beams_built();
    void'($value$plusargs("copy_beam=%d", copy_beam));
    steps = 2 * COPY_DELAYS;
    max_cycles = core_cycle + (steps + 2) * 11_000 + 20_000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    seen = '{default: '{default: 0}};
    splits = '{default: ""};

    // tables and the zone set, then the first block with the sweep start
    beam_write(copy_beam, 16'h0400, twiddle_words());
    for (int b = 0; b < 3; b++)
      beam_write(copy_beam, 16'(16'h0100 * (b + 1)), replica_words(b));
    beam_write(copy_beam, 16'h0008, copy_settings(1'b0, 1'b0));
    beam_write(copy_beam, 16'h0000, '{32'h1});
    copy_capture = 1'b1;
    for (int i = 0; i < 256; i++)
      send_beat((i == 0) ? 2'd1 : 2'd0, copy_beam, copy_beat(i));

    for (int block = 0; block < steps; block++) begin
      mask_part = block >= COPY_DELAYS;
      part = mask_part ? "MASK1 words 2 and 3" : "ZONE1 and ZONE2";
      delay = COPY_FIRST_DELAY + block % COPY_DELAYS;
      if (delay == COPY_FIRST_DELAY)
        $display("register copy: beam %0d, body beat of %s taken at T + %0d to T + %0d, T being the hand-over",
                 copy_beam, part, COPY_FIRST_DELAY, COPY_LAST_DELAY);
      expect_copy_block(1'b0);
      if (mask_part)
        mask_step(delay, taken);
      else
        zone_step(block, delay, taken);
      if (taken != delay)
        report_error($sformatf("block %0d: body beat taken at T + %0d, not T + %0d", block, taken, delay));
      for (int i = 1; i < 256; i++)
        send_beat(2'd0, copy_beam, copy_beat(i));

      // the old words again for the next block
      if (mask_part)
        beam_write(copy_beam, 16'h001A, '{COPY_LEVEL_BIT, 32'h0});
      else
        beam_write(copy_beam, 16'h000B, '{32'h0, 32'h0});
      if (block == COPY_DELAYS - 1)
        beam_write(copy_beam, 16'h0008, copy_settings(1'b1, 1'b0));

      waiting_for = "register copy cells";
      while (copy_cells.size() < (block + 1) * CELLS_PER_BLOCK)
        tick();
      waiting_for = "";
      outcome = mask_part ? mask_outcome(block, runs) : zone_outcome(block, runs);
      seen[mask_part][outcome]++;
      $display("register copy: block %0d, %s at T + %0d: %s (%s)", block, part, taken, outcome_name[outcome], runs);
      if (outcome == COPY_SPLIT) begin
        splits[mask_part] = {splits[mask_part], $sformatf(" %0d", taken)};
        report_error($sformatf("block %0d copied the first word of the %s beat and not the second (beat at T + %0d)",
                               block, part, taken));
      end else if (outcome == COPY_OTHER)
        report_error($sformatf("block %0d: cells not as either register set gives them (%s)", block, runs));

      // the beam's busy status settles before the next hand-over
      wait_cycles(32);
    end

    // the full block that waits ends the line once run is cleared
    expect_copy_block(1'b1);
    beam_write(copy_beam, 16'h0000, '{32'h0});
    drain("register copy");
    copy_capture = 1'b0;

    for (int m = 0; m < 2; m++) begin
      part = (m == 1) ? "MASK1 words 2 and 3" : "ZONE1 and ZONE2";
      $display("register copy, %s: %0d blocks with both words old, %0d with both new, %0d split%s", part,
               seen[m][COPY_OLD], seen[m][COPY_NEW], seen[m][COPY_SPLIT],
               (splits[m] == "") ? "" : {" (beat at T +", splits[m], ")"});
      if (seen[m][COPY_OLD] == 0 || seen[m][COPY_NEW] + seen[m][COPY_SPLIT] == 0)
        report_error($sformatf("the %s beat never meets a block start: %0d blocks old, %0d new", part,
                               seen[m][COPY_OLD], seen[m][COPY_NEW]));
    end
  endtask

  task automatic run_stop_reload();
    run_case();
    ready_mode = READY_NORMAL;
    check_register_copy();
    drain("end");
  endtask

  task automatic run_rec_pass();
    power_up();
    global_read(16'h0000, 3'd0, ID_VALUE, 32'hFFFF_FFFF);
    read_beams_built();
    while (rec_cycle < 20000) begin
      global_read(16'h0000, random_beam(), ID_VALUE, 32'hFFFF_FFFF);
      wait_cycles($urandom_range(50, 500));
    end
    drain("end");
    if (rec_checked < 19000 || rec_transfers < 5000)
      report_error($sformatf("recording bus checked in only %0d cycles with %0d transfers", rec_checked, rec_transfers));
  endtask

endmodule
