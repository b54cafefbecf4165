// Albatross-PCE top level: BEAMS partitions in two rows around the spine.
// Ingress is parsed at the west end and runs east on the spine into per-beam queues in each
// column; egress merges column by column toward the east edge. Beam 2c sits in the upper row
// and beam 2c+1 in the lower row of column c, columns counted from the west.
`ifndef PCE_BEAMS
`define PCE_BEAMS 6
`endif

module pce_top #(
  parameter int BEAMS = `PCE_BEAMS
) (
  input  logic             clk_core,
  input  logic             clk_rec,
  input  logic             rst_core_n,
  input  logic             rst_rec_n,

  // ingress
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic [1:0]       in_type,
  input  logic [2:0]       in_beam,

  // egress
  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,
  output logic [1:0]       out_type,
  output logic [2:0]       out_beam,
  output logic             out_last,

  // recording bus
  input  logic             rec_in_valid,
  input  logic [255:0]     rec_in_data,
  output logic             rec_out_valid,
  output logic [255:0]     rec_out_data,

  // test
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [BEAMS+3:0] scan_in,
  output logic [BEAMS+3:0] scan_out
);

  localparam int COLUMNS = BEAMS / 2;

  // resets
  logic                        core_reset_sync_n;
  logic                        core_reset_n;
  logic                        rec_reset_sync_n;
  logic                        rec_reset_n;
  logic [2:0]                  core_reset_pipe;
  logic [COLUMNS-1:0]          column_reset_n;
  logic [BEAMS-1:0]            beam_reset_n;

  // spine, index c enters column c
  logic                        spine_valid [COLUMNS+1];
  logic [2:0]                  spine_beam [COLUMNS+1];
  logic                        spine_request [COLUMNS+1];
  logic                        spine_flag [COLUMNS+1];
  logic                        spine_pair [COLUMNS+1];
  logic [15:0]                 spine_address [COLUMNS+1];
  logic [63:0]                 spine_data [COLUMNS+1];
  logic [BEAMS-1:0]            credit [COLUMNS+1];

  // egress chain, index c enters column c
  logic                        chain_valid [COLUMNS+1];
  logic                        chain_ready [COLUMNS+1];
  logic [63:0]                 chain_data [COLUMNS+1];
  logic [1:0]                  chain_type [COLUMNS+1];
  logic [2:0]                  chain_beam [COLUMNS+1];
  logic                        chain_last [COLUMNS+1];

  // partition ports
  logic [BEAMS-1:0]            smp_valid;
  logic [BEAMS-1:0]            smp_sweep;
  logic [BEAMS-1:0][63:0]      smp_data;
  logic [BEAMS-1:0]            smp_ready;
  logic [BEAMS-1:0]            cfg_valid;
  logic [BEAMS-1:0]            cfg_write;
  logic [BEAMS-1:0][15:0]      cfg_address;
  logic [BEAMS-1:0][8:0]       cfg_count;
  logic [BEAMS-1:0][63:0]      cfg_data;
  logic [BEAMS-1:0]            seq_start;
  logic [BEAMS-1:0]            seq_ready;
  logic [BEAMS-1:0]            seq_busy;
  logic [BEAMS-1:0]            seq_stopped;
  logic [BEAMS-1:0]            seq_error;
  logic [BEAMS-1:0]            rng_valid;
  logic [BEAMS-1:0]            rng_ready;
  logic [BEAMS-1:0][63:0]      rng_data;
  logic [BEAMS-1:0][1:0]       rng_type;
  logic [BEAMS-1:0]            rng_last;
  logic [BEAMS-1:0][3:0]       beam_scan_in;
  logic [BEAMS-1:0][3:0]       beam_scan_out;

  logic                        test_enable;

  // status toward the global registers
  logic [BEAMS-1:0]            beam_busy;
  logic [BEAMS-1:0]            beam_stopped;
  logic [BEAMS-1:0]            beam_error;

  // Scan capture must control the resets, so test mode takes the ports around the synchronizers.
  pce_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .async_reset_n(rst_core_n),
    .sync_reset_n(core_reset_sync_n)
  );

  pce_reset_sync u_rec_reset_sync (
    .clk(clk_rec),
    .async_reset_n(rst_rec_n),
    .sync_reset_n(rec_reset_sync_n)
  );

  assign core_reset_n = test_mode ? rst_core_n : core_reset_sync_n;
  assign rec_reset_n = test_mode ? rst_rec_n : rec_reset_sync_n;

  // storage clock gates run freely in scan
  assign test_enable = scan_en | test_mode;

  // partition reset pipeline: three stages at the centre, one per column, one per partition
  always_ff @(posedge clk_core) begin
    core_reset_pipe <= {core_reset_pipe[1:0], core_reset_n};
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_reset
    always_ff @(posedge clk_core) begin
      column_reset_n[column] <= core_reset_pipe[2];
      beam_reset_n[2 * column] <= column_reset_n[column];
      beam_reset_n[2 * column + 1] <= column_reset_n[column];
    end
  end

  // ingress, parser and global registers
  pce_ingress #(
    .BEAMS(BEAMS)
  ) u_ingress (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_type(in_type),
    .in_beam(in_beam),
    .spine_valid(spine_valid[0]),
    .spine_beam(spine_beam[0]),
    .spine_request(spine_request[0]),
    .spine_flag(spine_flag[0]),
    .spine_pair(spine_pair[0]),
    .spine_address(spine_address[0]),
    .spine_data(spine_data[0]),
    .credit_return(credit[0]),
    .beam_busy(beam_busy),
    .beam_stopped(beam_stopped),
    .beam_error(beam_error),
    .readback_valid(chain_valid[0]),
    .readback_ready(chain_ready[0]),
    .readback_data(chain_data[0]),
    .readback_type(chain_type[0]),
    .readback_beam(chain_beam[0]),
    .readback_last(chain_last[0])
  );

  // columns
  assign credit[COLUMNS] = '0;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int UPPER = 2 * column;
    localparam int LOWER = 2 * column + 1;

    pce_spine_tap #(
      .BEAMS(BEAMS),
      .COLUMN(column)
    ) u_spine_tap (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .test_enable(test_enable),
      .west_valid(spine_valid[column]),
      .west_beam(spine_beam[column]),
      .west_request(spine_request[column]),
      .west_flag(spine_flag[column]),
      .west_pair(spine_pair[column]),
      .west_address(spine_address[column]),
      .west_data(spine_data[column]),
      .east_valid(spine_valid[column + 1]),
      .east_beam(spine_beam[column + 1]),
      .east_request(spine_request[column + 1]),
      .east_flag(spine_flag[column + 1]),
      .east_pair(spine_pair[column + 1]),
      .east_address(spine_address[column + 1]),
      .east_data(spine_data[column + 1]),
      .credit_east(credit[column + 1]),
      .credit_west(credit[column]),
      .upper_smp_valid(smp_valid[UPPER]),
      .upper_smp_sweep(smp_sweep[UPPER]),
      .upper_smp_data(smp_data[UPPER]),
      .upper_smp_ready(smp_ready[UPPER]),
      .upper_cfg_valid(cfg_valid[UPPER]),
      .upper_cfg_write(cfg_write[UPPER]),
      .upper_cfg_address(cfg_address[UPPER]),
      .upper_cfg_count(cfg_count[UPPER]),
      .upper_cfg_data(cfg_data[UPPER]),
      .lower_smp_valid(smp_valid[LOWER]),
      .lower_smp_sweep(smp_sweep[LOWER]),
      .lower_smp_data(smp_data[LOWER]),
      .lower_smp_ready(smp_ready[LOWER]),
      .lower_cfg_valid(cfg_valid[LOWER]),
      .lower_cfg_write(cfg_write[LOWER]),
      .lower_cfg_address(cfg_address[LOWER]),
      .lower_cfg_count(cfg_count[LOWER]),
      .lower_cfg_data(cfg_data[LOWER])
    );

    pce_egress_stage #(
      .COLUMN(column)
    ) u_egress_stage (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .test_enable(test_enable),
      .west_valid(chain_valid[column]),
      .west_ready(chain_ready[column]),
      .west_data(chain_data[column]),
      .west_type(chain_type[column]),
      .west_beam(chain_beam[column]),
      .west_last(chain_last[column]),
      .upper_rng_valid(rng_valid[UPPER]),
      .upper_rng_ready(rng_ready[UPPER]),
      .upper_rng_data(rng_data[UPPER]),
      .upper_rng_type(rng_type[UPPER]),
      .upper_rng_last(rng_last[UPPER]),
      .lower_rng_valid(rng_valid[LOWER]),
      .lower_rng_ready(rng_ready[LOWER]),
      .lower_rng_data(rng_data[LOWER]),
      .lower_rng_type(rng_type[LOWER]),
      .lower_rng_last(rng_last[LOWER]),
      .east_valid(chain_valid[column + 1]),
      .east_ready(chain_ready[column + 1]),
      .east_data(chain_data[column + 1]),
      .east_type(chain_type[column + 1]),
      .east_beam(chain_beam[column + 1]),
      .east_last(chain_last[column + 1])
    );
  end

  // egress port
  pce_egress_port u_egress_port (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .chain_valid(chain_valid[COLUMNS]),
    .chain_ready(chain_ready[COLUMNS]),
    .chain_data(chain_data[COLUMNS]),
    .chain_type(chain_type[COLUMNS]),
    .chain_beam(chain_beam[COLUMNS]),
    .chain_last(chain_last[COLUMNS]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_type(out_type),
    .out_beam(out_beam),
    .out_last(out_last)
  );

  // block sequencer
  pce_sequencer #(
    .BEAMS(BEAMS)
  ) u_sequencer (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .seq_ready(seq_ready),
    .seq_busy(seq_busy),
    .seq_stopped(seq_stopped),
    .seq_error(seq_error),
    .seq_start(seq_start),
    .beam_busy(beam_busy),
    .beam_stopped(beam_stopped),
    .beam_error(beam_error)
  );

  // partitions, each threading its four scan chains into one top chain
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_scan
    assign beam_scan_in[beam] = {beam_scan_out[beam][2:0], scan_in[beam]};
    assign scan_out[beam] = beam_scan_out[beam][3];
  end

  // The top's own chains (two on each clock) are stitched by the flow.
  assign scan_out[BEAMS+3:BEAMS] = 4'd0;

  pce_beam u_beam [BEAMS-1:0] (
    .clk_core(clk_core),
    .rst_n(beam_reset_n),
    .smp_valid(smp_valid),
    .smp_sweep(smp_sweep),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_count(cfg_count),
    .cfg_data(cfg_data),
    .seq_start(seq_start),
    .seq_ready(seq_ready),
    .seq_busy(seq_busy),
    .seq_stopped(seq_stopped),
    .seq_error(seq_error),
    .rng_valid(rng_valid),
    .rng_ready(rng_ready),
    .rng_data(rng_data),
    .rng_type(rng_type),
    .rng_last(rng_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(beam_scan_in),
    .scan_out(beam_scan_out)
  );

  // recording pass-through
  pce_rec_pass u_rec_pass (
    .clk(clk_rec),
    .reset_n(rec_reset_n),
    .rec_in_valid(rec_in_valid),
    .rec_in_data(rec_in_data),
    .rec_out_valid(rec_out_valid),
    .rec_out_data(rec_out_data)
  );

endmodule
