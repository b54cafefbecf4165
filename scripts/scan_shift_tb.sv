// Scan shift through every chain of a stitched netlist, with each chain's length and inversion given as plusargs
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef PARTITION
  localparam string LEVEL = "pce_beam";
`else
  localparam string LEVEL = "pce_top";
`endif
  // the level's chain count, from the build (SCAN_CHAINS)
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode at 100 MHz, both clocks in phase
  always #5 clk = ~clk;

`ifdef PARTITION
  pce_beam dut (
    .clk_core(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_sweep(1'b0),
    .smp_data(64'd0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_address(16'd0),
    .cfg_count(9'd0),
    .cfg_data(64'd0),
    .seq_start(1'b0),
    .rng_ready(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pce_top dut (
    .clk_core(clk),
    .clk_rec(clk),
    .rst_core_n(1'b1),
    .rst_rec_n(1'b1),
    .in_valid(1'b0),
    .in_data(64'd0),
    .in_type(2'd0),
    .in_beam(3'd0),
    .out_ready(1'b1),
    .rec_in_valid(1'b0),
    .rec_in_data(256'd0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  bit [MAX_CYCLES-1:0] sent [CHAINS];
  bit [MAX_CYCLES-1:0] seen [CHAINS];
  int cycles = 64;
  int failures = 0;

  // The delay and polarity at which a chain's output repeats its input, or -1
  function automatic int found_length(int chain, output bit polarity);
    for (int delay = 1; delay < cycles - 32; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++)
          match = seen[chain][cycle] == (sent[chain][cycle - delay] ^ flip[0]);
        if (match) begin
          polarity = flip[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL scan_shift %s: no expected length for chain %0d", LEVEL, chain);
        $finish;
      end
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      if (2 * length[chain] + 64 > cycles)
        cycles = 2 * length[chain] + 64;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift %s: chains longer than the bench holds", LEVEL);
      $finish;
    end

    // A new bit goes in before each rising edge, and the output is read just ahead of it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain] === 1'b1;
        sent[chain][cycle] = 1'($urandom);
      end
      scan_in <= CHAINS'(0);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] <= sent[chain][cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int actual;
      bit polarity;
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        errors += int'(seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ inverted[chain]));
      if (errors == 0) begin
        $display("PASS scan_shift %s chain %0d: %0d bits through %0d flops, %0s", LEVEL, chain,
                 cycles - length[chain], length[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        failures++;
        actual = found_length(chain, polarity);
        if (actual < 0)
          $display("FAIL scan_shift %s chain %0d: %0d of %0d bits wrong, and no length up to %0d fits (expected %0d flops)",
                   LEVEL, chain, errors, cycles - length[chain], cycles - 33, length[chain]);
        else
          $display("FAIL scan_shift %s chain %0d: %0d of %0d bits wrong; the chain shifts as %0d flops, %0s (expected %0d, %0s)",
                   LEVEL, chain, errors, cycles - length[chain], actual, polarity ? "inverted" : "true",
                   length[chain], inverted[chain] ? "inverted" : "true");
      end
    end
    if (failures == 0)
      $display("PASS scan_shift %s: %0d chains, %0d shift cycles", LEVEL, CHAINS, cycles);
    else
      $display("FAIL scan_shift %s: %0d of %0d chains", LEVEL, failures, CHAINS);
    $finish;
  end

endmodule
