// Engine register file
module cnr_regfile
  import cnr_engine_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0][3:0]  read_address,
  output logic [3:0][31:0] read_data,
  input  logic             write_enable,
  input  logic [3:0][3:0]  write_address,
  input  logic [3:0][31:0] write_data,
  input  logic [1:0]       load_valid,
  input  logic [1:0][5:0]  load_entry,
  input  logic [1:0][31:0] load_data,
  input  logic [1:0][5:0]  store_entry,
  output logic [1:0][31:0] store_data
);

  // The 64 entries form four banks of 16, and word 16 b + {set, slot} holds
  // an entry of bank b. A butterfly reads and writes one entry of every bank,
  // and the two lanes of a cycle always use two different banks, so each bank
  // has one read and one write port of each kind.
  logic [31:0]      entries [64];
  logic [1:0][1:0]  load_bank;
  logic [1:0][3:0]  load_address;
  logic [1:0][1:0]  store_bank;
  logic [1:0][3:0]  store_address;
  logic [3:0][31:0] bank_load_data;
  logic [3:0][31:0] bank_store_data;

  // Locate the lane entries
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign load_bank[lane]     = bank(load_entry[lane][4:0]);
    assign load_address[lane]  = {load_entry[lane][5], slot(load_entry[lane][4:0])};
    assign store_bank[lane]    = bank(store_entry[lane][4:0]);
    assign store_address[lane] = {store_entry[lane][5], slot(store_entry[lane][4:0])};
  end

  for (genvar bank_number = 0; bank_number < 4; bank_number++) begin : g_bank
    logic [3:0]       store_bank_address;
    logic [3:0][31:0] group_write_data;

    // Steer the lanes to the bank
    assign bank_load_data[bank_number] = (load_valid[0] && load_bank[0] == 2'(bank_number)) ? load_data[0] : load_data[1];
    assign store_bank_address          = (store_bank[0] == 2'(bank_number)) ? store_address[0] : store_address[1];

    // Read the bank
    assign read_data[bank_number]       = entries[{2'(bank_number), read_address[bank_number]}];
    assign bank_store_data[bank_number] = entries[{2'(bank_number), store_bank_address}];

    // Hold the write bus of each group of four entries at 0 unless the group is written
    // A gated entry's master latch follows its data input while the clock is
    // held low, so a bus shared by all 16 entries would switch every one of
    // them at each write.
    for (genvar group = 0; group < 4; group++) begin : g_group
      assign group_write_data[group] = write_data[bank_number]
                                     & {32{write_enable && write_address[bank_number][3:2] == 2'(group)}};
    end

    // Write each entry through its own clock gate
    for (genvar address = 0; address < 16; address++) begin : g_entry
      logic        butterfly_hit;
      logic        load_hit;
      logic        entry_clk;
      logic [31:0] entry_next;
      logic [31:0] entry_value;

      assign butterfly_hit = write_enable && write_address[bank_number] == 4'(address);
      assign load_hit      = (load_valid[0] && load_bank[0] == 2'(bank_number) && load_address[0] == 4'(address))
                          || (load_valid[1] && load_bank[1] == 2'(bank_number) && load_address[1] == 4'(address));
      assign entry_next    = load_hit ? bank_load_data[bank_number] : group_write_data[address / 4];

      cnr_clock_gate u_gate (
        .clk      (clk),
        .enable   (butterfly_hit || load_hit),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= entry_next;
      end

      assign entries[16 * bank_number + address] = entry_value;
    end
  end

  // Pick each store lane from its bank
  for (genvar lane = 0; lane < 2; lane++) begin : g_store
    assign store_data[lane] = bank_store_data[store_bank[lane]];
  end

  // Check the port sharing
  // The checks pass on unknown values, which only occur before the first reset.
  always_ff @(posedge clk) begin
    assert ((load_valid == 2'b11 && load_bank[0] == load_bank[1]) !== 1'b1)
      else $error("both load lanes in one bank");
  end

  for (genvar bank_number = 0; bank_number < 4; bank_number++) begin : g_check
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_check
      always_ff @(posedge clk) begin
        assert ((write_enable && load_valid[lane] && load_bank[lane] == 2'(bank_number)
                 && load_address[lane] == write_address[bank_number]) !== 1'b1)
          else $error("load and butterfly write one entry");
      end
    end
  end

endmodule
