// Beam registers. Configuration requests are served one word a cycle while
// they sit at the head of the input queue, so they keep their order against
// the beam's samples. Memory words go to the replica and twiddle banks only
// while the beam is stopped; reads return through a four-cycle pipeline that
// matches the memory latency. The processing registers are copied into a
// shadow set when a block starts, and the units read only the copy.
module pce_beam_regs
  import pce_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,

  // request at the head of the input queue
  input  logic          request_valid,
  input  logic          request_write,
  input  logic [15:0]   request_address,
  input  logic [8:0]    request_count,
  input  logic [63:0]   request_data,
  output logic          request_take,

  // beam state
  input  logic          loader_holding,
  input  logic          loader_waiting,
  input  logic          block_waiting,
  input  logic          block_busy,
  input  logic          ignored_sweep,
  input  logic          block_done,
  input  logic [15:0]   pass_cycles,
  output logic          run,
  output logic          stopped,
  output logic          error,

  // shadow set
  input  logic          shadow_load,
  output logic [29:0]   band_start,
  output logic [767:0]  band_mask,
  output logic [15:0]   zone1,
  output logic [15:0]   zone2,
  output logic [15:0]   window_start,
  output logic [15:0]   window_end,
  output logic [3:0]    noise_shift,
  output logic [3:0]    gain_shift,
  output logic [31:0]   noise_init,

  // memory port
  output logic [15:0]   config_enable,
  output logic [15:0]   config_write,
  output logic [127:0]  config_address,
  output logic [511:0]  config_data,
  input  logic [127:0]  read_data,

  // readback beats
  output logic          readback_valid,
  output logic [63:0]   readback_data,
  output logic          readback_last,
  input  logic          readback_ready
);

  localparam int MASK_WORDS = 24;

  // registers
  logic [15:0]  refused_words;
  logic [15:0]  ignored_sweeps;
  logic [31:0]  blocks;
  logic [9:0]   band_start_register [3];
  logic [15:0]  zone1_register;
  logic [15:0]  zone2_register;
  logic [31:0]  window_register;
  logic [3:0]   noise_shift_register;
  logic [3:0]   gain_shift_register;
  logic [31:0]  noise_init_register;
  logic [31:0]  mask_register [MASK_WORDS];

  // request words
  logic [7:0]   word_offset;
  logic         offset_zero;
  logic [15:0]  next_address;
  logic [15:0]  word_address;
  logic [31:0]  word_data;
  logic         word_last;
  logic         word_first;
  logic         word_is_register;
  logic         word_is_memory;
  logic [1:0]   word_bank;
  logic         beat_space;
  logic         word_go;
  logic         register_write;
  logic         memory_access;
  logic         memory_refused;
  logic [31:0]  register_value;

  // memory request
  logic         memory_valid;
  logic         memory_write;
  logic [1:0]   memory_bank;
  logic [7:0]   memory_address;
  logic [31:0]  memory_data;

  assign stopped = !run && !loader_holding && !block_waiting && !block_busy;
  assign error = refused_words != '0 || ignored_sweeps != '0;

  // current word of the request at the head
  assign word_address = offset_zero ? request_address : next_address;
  assign word_data = word_offset[0] ? request_data[63:32] : request_data[31:0];
  assign word_last = ({1'b0, word_offset} + 9'd1) >= request_count;
  assign word_first = !word_offset[0];
  assign word_is_register = word_address[15:6] == '0;
  assign word_is_memory = word_address[15:11] == '0 && word_address[10:8] != 3'd0 && word_address[10:8] <= 3'd4;
  assign word_bank = 2'(word_address[10:8] - 3'd1);

  // A read word that opens a beat waits for room in the readback queue.
  assign word_go = request_valid && (request_write || !word_first || beat_space);
  assign request_take = word_go && word_last;
  assign register_write = word_go && request_write && word_is_register;
  assign memory_access = word_go && word_is_memory && stopped;
  assign memory_refused = word_go && word_is_memory && !stopped;

  // The address select has a flop of its own that follows word_offset == 0, since the word
  // address feeds every register decode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_offset <= '0;
      offset_zero <= 1'b1;
    end else if (request_take) begin
      word_offset <= '0;
      offset_zero <= 1'b1;
    end else if (word_go) begin
      word_offset <= word_offset + 1'b1;
      offset_zero <= &word_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (word_go) begin
      next_address <= word_address + 1'b1;
    end
  end

  // control and error registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
    end else if (register_write && word_address[5:0] == 6'h00) begin
      run <= word_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused_words <= '0;
      ignored_sweeps <= '0;
    end else if (register_write && word_address[5:0] == 6'h02) begin
      refused_words <= '0;
      ignored_sweeps <= '0;
    end else begin
      if (memory_refused && refused_words != 16'hFFFF) begin
        refused_words <= refused_words + 1'b1;
      end
      if (ignored_sweep && ignored_sweeps != 16'hFFFF) begin
        ignored_sweeps <= ignored_sweeps + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocks <= '0;
    end else if (block_done) begin
      blocks <= blocks + 1'b1;
    end
  end

  // processing registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_start_register[0] <= 10'd0;
      band_start_register[1] <= 10'd256;
      band_start_register[2] <= 10'd512;
      zone1_register <= 16'd128;
      zone2_register <= 16'd512;
      window_register <= 32'hFFFF_0000;
      noise_shift_register <= 4'd4;
      gain_shift_register <= 4'd8;
      noise_init_register <= 32'h0001_0000;
      for (int index = 0; index < MASK_WORDS; index++) begin
        mask_register[index] <= '1;
      end
    end else if (register_write) begin
      case (word_address[5:0])
        6'h08: band_start_register[0] <= word_data[9:0];
        6'h09: band_start_register[1] <= word_data[9:0];
        6'h0A: band_start_register[2] <= word_data[9:0];
        6'h0B: zone1_register <= word_data[15:0];
        6'h0C: zone2_register <= word_data[15:0];
        6'h0D: window_register <= word_data;
        6'h0E: begin
          noise_shift_register <= word_data[3:0];
          gain_shift_register <= word_data[11:8];
        end
        6'h0F: noise_init_register <= word_data;
        default: begin
          if (word_address[5:0] >= 6'h10 && word_address[5:0] <= 6'h27) begin
            mask_register[5'(word_address[5:0] - 6'h10)] <= word_data;
          end
        end
      endcase
    end
  end

  // register read
  always_comb begin
    register_value = '0;
    if (word_is_register) begin
      case (word_address[5:0])
        6'h00: register_value = {31'd0, run};
        6'h01: register_value = {28'd0, loader_waiting, block_waiting, block_busy, stopped};
        6'h02: register_value = {ignored_sweeps, refused_words};
        6'h03: register_value = blocks;
        6'h04: register_value = {16'd0, pass_cycles};
        6'h08: register_value = {22'd0, band_start_register[0]};
        6'h09: register_value = {22'd0, band_start_register[1]};
        6'h0A: register_value = {22'd0, band_start_register[2]};
        6'h0B: register_value = {16'd0, zone1_register};
        6'h0C: register_value = {16'd0, zone2_register};
        6'h0D: register_value = window_register;
        6'h0E: register_value = {20'd0, gain_shift_register, 4'd0, noise_shift_register};
        6'h0F: register_value = noise_init_register;
        default: begin
          if (word_address[5:0] >= 6'h10 && word_address[5:0] <= 6'h27) begin
            register_value = mask_register[5'(word_address[5:0] - 6'h10)];
          end
        end
      endcase
    end
  end

  // Shadow set, copied when a block starts. A block copies both words of a body
  // beat or neither: a copy that meets the second word of a beat waits one
  // cycle, until that word is written. The units read the copy only after the
  // forward transform.
  logic beat_open;
  logic shadow_pending;
  logic shadow_copy;

  assign beat_open = request_valid && request_write && word_offset[0];
  assign shadow_copy = (shadow_load || shadow_pending) && !beat_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_pending <= 1'b0;
    end else begin
      shadow_pending <= (shadow_load || shadow_pending) && beat_open;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_copy) begin
      band_start <= {band_start_register[2], band_start_register[1], band_start_register[0]};
      zone1 <= zone1_register;
      zone2 <= zone2_register;
      window_start <= window_register[15:0];
      window_end <= window_register[31:16];
      noise_shift <= noise_shift_register;
      gain_shift <= gain_shift_register;
      noise_init <= noise_init_register;
      for (int index = 0; index < MASK_WORDS; index++) begin
        band_mask[32 * index +: 32] <= mask_register[index];
      end
    end
  end

  // memory request, registered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= memory_access;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_access) begin
      memory_write <= request_write;
      memory_bank <= word_bank;
      memory_address <= word_address[7:0];
      memory_data <= word_data;
    end
  end

  always_comb begin
    config_enable = '0;
    config_write = '0;
    config_address = '0;
    config_data = '0;
    for (int bank = BANK_REPLICA; bank < BANKS; bank++) begin
      if (memory_valid && memory_bank == 2'(bank - BANK_REPLICA)) begin
        config_enable[bank] = 1'b1;
        config_write[bank] = memory_write;
        config_address[8 * bank +: 8] = memory_address;
        config_data[32 * bank +: 32] = memory_data;
      end
    end
  end

  // readback
  pce_beam_readback u_readback (
    .clk(clk),
    .reset_n(reset_n),
    .word_valid(word_go && !request_write),
    .word_from_memory(word_is_memory && stopped),
    .word_bank(word_bank),
    .word_value(register_value),
    .word_first(word_first),
    .word_last(word_last),
    .beat_space(beat_space),
    .memory_data(read_data),
    .readback_valid(readback_valid),
    .readback_data(readback_data),
    .readback_last(readback_last),
    .readback_ready(readback_ready)
  );

endmodule
