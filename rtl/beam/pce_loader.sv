// Block loader. It takes sample beats from the head of the input queue and
// writes their two words, one a cycle, into the upper half of its current
// set, 256 beats a block. A full block is held until the beam's next sample
// beat is at the head (its sweep flag ends the line) or run is cleared, then
// handed to the block controller; the loader moves to the other set once that
// set has been released. Clearing run lets the block being filled complete
// and end its line. After that, while run is clear or before the first sweep
// start, every sample beat is taken and dropped.
module pce_loader
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        run,

  // head of the input queue
  input  logic        head_sample,
  input  logic        head_sweep,
  input  logic [63:0] head_data,
  output logic        sample_take,

  // set writes
  output logic        loader_request,
  output logic [3:0]  loader_bank,
  output logic [7:0]  loader_address,
  output logic [31:0] loader_data,
  input  logic        loader_grant,

  // hand-over to the block controller
  input  logic        handover_ready,
  output logic        handover,
  output logic        handover_set,
  output logic        handover_zero_overlap,
  output logic        handover_line_start_valid,
  output logic [7:0]  handover_line_start_cell,
  output logic        handover_line_end,
  output logic [1:0]  handover_class,
  input  logic        release_set_valid,
  input  logic        release_set,

  // status
  output logic        holding,
  output logic        waiting_for_sweep,
  output logic        ignored_sweep
);

  typedef enum logic [1:0] {
    DROP,
    FILL,
    FULL
  } state_t;

  state_t      state;
  logic        current_set;
  logic [1:0]  set_held;
  logic [7:0]  beat_offset;
  logic        sweep_taken;
  logic        line_start_valid;
  logic [7:0]  line_start_cell;
  logic        zero_overlap;
  logic        end_forced;
  logic [1:0]  new_class;
  logic [1:0]  granted_class;

  logic        high_valid;
  logic [1:0]  high_bank;
  logic [31:0] high_data;

  logic        writes_idle;
  logic        set_free;
  logic        start_block;
  logic        write_beat;
  logic        drop_beat;
  logic        line_end_known;
  logic        hand_over_now;
  logic [9:0]  low_index;
  logic [9:0]  high_index;

  // class of one part from its top three bits: within 8192, within 16384, beyond
  function automatic logic [1:0] class_of_part(input logic [2:0] top_bits);
    if (top_bits == 3'b000 || top_bits == 3'b111) begin
      return 2'd0;
    end
    if (top_bits[2] == top_bits[1]) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [1:0] class_of_word(input logic [5:0] top_bits);
    logic [1:0] real_class;
    logic [1:0] imaginary_class;
    real_class = class_of_part(top_bits[2:0]);
    imaginary_class = class_of_part(top_bits[5:3]);
    return (real_class > imaginary_class) ? real_class : imaginary_class;
  endfunction

  // beat decisions
  assign writes_idle = !loader_request && !high_valid;
  assign set_free = !set_held[current_set];
  assign start_block = state == DROP && head_sample && run && head_sweep && writes_idle && set_free;
  assign write_beat = start_block || (state == FILL && head_sample && writes_idle && set_free);
  assign drop_beat = head_sample && ((state == DROP && !(run && head_sweep))
                                  || (state == FULL && (!run || (end_forced && !head_sweep))));
  assign sample_take = write_beat || drop_beat;

  // A second sweep start in a block is counted in the cycle in which the beat
  // is taken, so that a read behind it in the input queue sees the count.
  assign ignored_sweep = write_beat && !start_block && head_sweep && sweep_taken;

  // hand-over of a full block
  assign line_end_known = end_forced || !run || head_sample;
  assign hand_over_now = state == FULL && line_end_known && handover_ready && writes_idle;

  // word positions of the beat: samples 2o and 2o+1 of the new half
  assign low_index = {1'b1, beat_offset, 1'b0};
  assign high_index = {1'b1, beat_offset, 1'b1};

  // block state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= DROP;
      current_set <= 1'b0;
      set_held <= '0;
      beat_offset <= '0;
      sweep_taken <= 1'b0;
      line_start_valid <= 1'b0;
      line_start_cell <= '0;
      zero_overlap <= 1'b0;
      end_forced <= 1'b0;
    end else begin
      if (release_set_valid) begin
        set_held[release_set] <= 1'b0;
      end

      // A block that starts from DROP writes its first beat at offset zero, so
      // every way into DROP clears the offset.
      if (start_block) begin
        state <= FILL;
        beat_offset <= 8'd1;
        sweep_taken <= 1'b1;
        line_start_valid <= 1'b0;
        line_start_cell <= '0;
        zero_overlap <= 1'b1;
      end else if (write_beat) begin
        beat_offset <= beat_offset + 1'b1;
        if (beat_offset == 8'd255) begin
          state <= FULL;
        end
        if (head_sweep && !sweep_taken) begin
          sweep_taken <= 1'b1;
        end
        if (head_sweep && !sweep_taken && beat_offset != '0) begin
          line_start_valid <= 1'b1;
          line_start_cell <= 8'((9'(beat_offset) + 9'd1) >> 1);
        end
      end else if (state == FILL && !run && beat_offset == '0) begin
        state <= DROP;
      end

      // A stop ends the line at the end of the block being filled, which
      // still takes the beats that follow.
      if ((state == FULL || state == FILL) && !run) begin
        end_forced <= 1'b1;
      end

      if (hand_over_now) begin
        if (end_forced || !run) begin
          state <= DROP;
        end else begin
          state <= FILL;
        end
        current_set <= !current_set;
        set_held[current_set] <= 1'b1;
        beat_offset <= '0;
        sweep_taken <= 1'b0;
        line_start_valid <= 1'b0;
        line_start_cell <= '0;
        zero_overlap <= 1'b0;
        end_forced <= 1'b0;
      end
    end
  end

  // word writes: the low word goes out first, the high word waits beside it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loader_request <= 1'b0;
      high_valid <= 1'b0;
    end else if (write_beat) begin
      loader_request <= 1'b1;
      high_valid <= 1'b1;
    end else if (loader_grant) begin
      loader_request <= high_valid;
      high_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      loader_bank <= (current_set ? 4'(BANK_SET1) : 4'(BANK_SET0)) | {2'b00, bank_of_index(low_index)};
      loader_address <= low_index[9:2];
      loader_data <= head_data[31:0];
      high_bank <= bank_of_index(high_index);
      high_data <= head_data[63:32];
    end else if (loader_grant && high_valid) begin
      loader_bank <= (current_set ? 4'(BANK_SET1) : 4'(BANK_SET0)) | {2'b00, high_bank};
      loader_data <= high_data;
    end
  end

  // peak class of the new half
  assign granted_class = class_of_word({loader_data[31:29], loader_data[15:13]});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_class <= '0;
    end else if (start_block || hand_over_now) begin
      new_class <= '0;
    end else if (loader_grant) begin
      new_class <= (granted_class > new_class) ? granted_class : new_class;
    end
  end

  assign handover = hand_over_now;
  assign handover_set = current_set;
  assign handover_zero_overlap = zero_overlap;
  assign handover_line_start_valid = line_start_valid;
  assign handover_line_start_cell = line_start_cell;
  assign handover_line_end = end_forced || !run || head_sweep;
  assign handover_class = new_class;

  // A stop takes effect on the next edge, so a block with beats in it counts
  // as held from the cycle in which run falls.
  assign holding = state == FULL || (state == FILL && beat_offset != '0);
  assign waiting_for_sweep = run && (state == DROP || (state == FULL && end_forced));

  // The checks wait for the first reset, because at power-up the synchronized
  // reset can read released while the state is still random.
  bit reset_seen = 1'b0;

  // writes stay in the upper half of the loader's own set
  always_ff @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
    if (reset_n && reset_seen) begin
      assert (!loader_request || (loader_bank[3] == 1'b0 && loader_address[7]));
      assert (state != DROP || beat_offset == '0);
      assert (!write_beat || !set_held[current_set]);
    end
  end

endmodule
