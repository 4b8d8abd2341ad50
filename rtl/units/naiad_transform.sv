// Transform engine

module naiad_transform
  import naiad_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Filter output
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  sample_tag_t in_tag,
  input  logic        frame_abort,

  // Results to the carrier stage
  output logic        result_start,
  output symbol_tag_t result_tag,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [6:0]  result_bin,
  output logic        result_pilot_pass,
  output logic [31:0] result_data,
  input  logic        carrier_done,

  // Reference spectrum from the carrier stage
  input  logic        reference_valid,
  input  logic [6:0]  reference_bin,
  input  logic [31:0] reference_data,
  input  logic        reference_done,

  // Time-domain references to the RLS engine
  output logic        update_valid,
  output logic [1:0]  update_slot,
  output logic [15:0] update_reference,
  output logic [15:0] update_sample_index,
  output logic [7:0]  update_window_count
);

  // Banks 0 and 1 form set A, banks 2 and 3 set B
  logic [3:0]       bank_read_enable;
  logic [3:0][5:0]  bank_read_address;
  logic [3:0][63:0] bank_read_data;
  logic [3:0]       bank_write_enable;
  logic [3:0][5:0]  bank_write_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_write_mask;

  sram_1r1w #(.DEPTH(64)) u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .write_mask    (bank_write_mask[0])
  );

  sram_1r1w #(.DEPTH(64)) u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .write_mask    (bank_write_mask[1])
  );

  sram_1r1w #(.DEPTH(64)) u_bank2 (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .write_mask    (bank_write_mask[2])
  );

  sram_1r1w #(.DEPTH(64)) u_bank3 (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .write_mask    (bank_write_mask[3])
  );

  // Region ownership: bit 1 is the set, bit 0 the half of each bank
  logic [3:0] region_busy;
  logic [3:0] loader_take;
  logic [3:0] loader_release;
  logic [3:0] sequencer_take;
  logic [3:0] sequencer_release;
  logic [3:0] results_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_busy <= '0;
    end else begin
      region_busy <= (region_busy | loader_take | sequencer_take) & ~(loader_release | sequencer_release | results_release);
    end
  end

  // Loader
  logic        loaded_valid;
  logic [1:0]  loaded_region;
  symbol_tag_t loaded_tag;
  logic        loaded_take;
  logic        staging_empty;
  logic        staging_write;
  logic [1:0]  staging_bank;
  logic [5:0]  staging_address;
  logic        staging_high;
  logic [31:0] staging_data;
  logic        staging_grant;

  naiad_transform_loader u_loader (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_tag          (in_tag),
    .frame_abort     (frame_abort),
    .region_free     (~region_busy),
    .region_take     (loader_take),
    .region_release  (loader_release),
    .loaded_valid    (loaded_valid),
    .loaded_region   (loaded_region),
    .loaded_tag      (loaded_tag),
    .loaded_take     (loaded_take),
    .staging_empty   (staging_empty),
    .staging_write   (staging_write),
    .staging_bank    (staging_bank),
    .staging_address (staging_address),
    .staging_high    (staging_high),
    .staging_data    (staging_data),
    .staging_grant   (staging_grant)
  );

  // Sequencer
  logic             result_space;
  logic             stream_active;
  logic [1:0]       stream_region;
  logic             result_push;
  logic [1:0]       result_region;
  symbol_tag_t      result_push_tag;
  logic             result_keep;
  logic             reference_write;
  logic [1:0]       reference_write_bank;
  logic [5:0]       reference_write_address;
  logic             reference_write_high;
  logic [31:0]      reference_write_data;
  logic             engine_read;
  logic             engine_read_set;
  logic [1:0]       engine_read_enable;
  logic [1:0][5:0]  engine_read_address;
  logic             datapath_enable;
  logic             capture_set;
  logic             operand_inverse;
  logic [2:0]       operand_pass;
  logic [4:0]       operand_cycle;
  logic             finish_inverse;
  logic [2:0]       finish_pass;
  logic [4:0]       finish_cycle;
  logic             engine_write;
  logic             engine_write_set;
  logic             engine_write_high;

  naiad_transform_sequencer u_sequencer (
    .clk                     (clk),
    .rst                     (rst),
    .loaded_valid            (loaded_valid),
    .loaded_region           (loaded_region),
    .loaded_tag              (loaded_tag),
    .staging_empty           (staging_empty),
    .loaded_take             (loaded_take),
    .region_free             (~region_busy & ~loader_take),
    .region_take             (sequencer_take),
    .region_release          (sequencer_release),
    .result_space            (result_space),
    .stream_active           (stream_active),
    .stream_region           (stream_region),
    .result_push             (result_push),
    .result_region           (result_region),
    .result_push_tag         (result_push_tag),
    .result_keep             (result_keep),
    .reference_valid         (reference_valid),
    .reference_bin           (reference_bin),
    .reference_data          (reference_data),
    .reference_done          (reference_done),
    .reference_write         (reference_write),
    .reference_write_bank    (reference_write_bank),
    .reference_write_address (reference_write_address),
    .reference_write_high    (reference_write_high),
    .reference_write_data    (reference_write_data),
    .engine_read             (engine_read),
    .engine_read_set         (engine_read_set),
    .engine_read_enable      (engine_read_enable),
    .engine_read_address     (engine_read_address),
    .bank_read_data          (bank_read_data),
    .datapath_enable         (datapath_enable),
    .capture_set             (capture_set),
    .operand_inverse         (operand_inverse),
    .operand_pass            (operand_pass),
    .operand_cycle           (operand_cycle),
    .finish_inverse          (finish_inverse),
    .finish_pass             (finish_pass),
    .finish_cycle            (finish_cycle),
    .engine_write            (engine_write),
    .engine_write_set        (engine_write_set),
    .engine_write_high       (engine_write_high),
    .update_valid            (update_valid),
    .update_slot             (update_slot),
    .update_reference        (update_reference),
    .update_sample_index     (update_sample_index),
    .update_window_count     (update_window_count)
  );

  // Datapath on its own clock gate
  logic             datapath_clk;
  logic [1:0][63:0] engine_write_data;
  logic [1:0][4:0]  engine_write_address;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  naiad_transform_datapath u_datapath (
    .clk             (datapath_clk),
    .bank_read_data  (bank_read_data),
    .capture_set     (capture_set),
    .operand_inverse (operand_inverse),
    .operand_pass    (operand_pass),
    .operand_cycle   (operand_cycle),
    .finish_inverse  (finish_inverse),
    .finish_pass     (finish_pass),
    .finish_cycle    (finish_cycle),
    .write_data      (engine_write_data),
    .write_address   (engine_write_address)
  );

  // Result stream
  logic       stream_read;
  logic [1:0] stream_read_bank;
  logic [5:0] stream_read_address;

  naiad_transform_results u_results (
    .clk                 (clk),
    .rst                 (rst),
    .push                (result_push),
    .push_region         (result_region),
    .push_tag            (result_push_tag),
    .push_keep           (result_keep),
    .space               (result_space),
    .engine_read         (engine_read),
    .engine_read_set     (engine_read_set),
    .bank_read_data      (bank_read_data),
    .stream_read         (stream_read),
    .stream_read_bank    (stream_read_bank),
    .stream_read_address (stream_read_address),
    .stream_active       (stream_active),
    .stream_region       (stream_region),
    .region_release      (results_release),
    .result_start        (result_start),
    .result_tag          (result_tag),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_bin          (result_bin),
    .result_pilot_pass   (result_pilot_pass),
    .result_data         (result_data),
    .carrier_done        (carrier_done)
  );

  // Read ports: the engine first, then the result stream
  logic [3:0] engine_read_hit;
  logic [3:0] stream_read_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      engine_read_hit[bank] = engine_read & (engine_read_set == bank[1]) & engine_read_enable[bank % 2];
      stream_read_hit[bank] = stream_read & (stream_read_bank == 2'(bank));
      bank_read_enable[bank] = engine_read_hit[bank] | stream_read_hit[bank];
      bank_read_address[bank] = engine_read_hit[bank] ? engine_read_address[bank % 2] : stream_read_address;
    end
  end

  // Write ports: the engine, then the reference spectrum, then the loader
  logic [3:0] engine_write_hit;
  logic [3:0] reference_write_hit;
  logic [3:0] staging_write_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      engine_write_hit[bank] = engine_write & (engine_write_set == bank[1]);
      reference_write_hit[bank] = reference_write & (reference_write_bank == 2'(bank));
      staging_write_hit[bank] = staging_write & (staging_bank == 2'(bank)) & !engine_write_hit[bank] & !reference_write_hit[bank];
      bank_write_enable[bank] = engine_write_hit[bank] | reference_write_hit[bank] | staging_write_hit[bank];
      if (engine_write_hit[bank]) begin
        bank_write_address[bank] = {engine_write_high, engine_write_address[bank % 2]};
        bank_write_data[bank] = engine_write_data[bank % 2];
        bank_write_mask[bank] = {64{1'b1}};
      end else if (reference_write_hit[bank]) begin
        bank_write_address[bank] = reference_write_address;
        bank_write_data[bank] = {2{reference_write_data}};
        bank_write_mask[bank] = reference_write_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else begin
        bank_write_address[bank] = staging_address;
        bank_write_data[bank] = {2{staging_data}};
        bank_write_mask[bank] = staging_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
  end

  assign staging_grant = |staging_write_hit;

  // The schedule keeps the reference spectrum off the engine's write ports, and regions change hands only when free
  reference_write_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0) ((engine_write_hit & reference_write_hit) == '0));
  region_take_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) (((loader_take | sequencer_take) & region_busy) == '0));
  region_take_single: assert property (@(posedge clk) disable iff (rst !== 1'b0) ((loader_take & sequencer_take) == '0));

endmodule
