`timescale 1ns / 1ps

// Scan shift through every chain of a placed netlist of car_tile or car_top
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA = 96;

  // Every port of car_tile and car_top, so that the netlist connects by name.
  // Functional inputs stay low and both clocks run together.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [39:0]  pix_in_data = '0;
  logic [1:0]   pix_in_stripe = '0;
  logic         pix_in_sof = 1'b0;
  logic         pix_in_eol = 1'b0;
  logic         pix_out_valid;
  logic         pix_out_ready = 1'b0;
  logic [39:0]  pix_out_data;
  logic [1:0]   pix_out_stripe;
  logic         pix_out_sof;
  logic         pix_out_eol;
  logic         side_valid = 1'b0;
  logic         side_ready;
  logic [63:0]  side_data = '0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         map_req_valid;
  logic [10:0]  map_req_addr;
  logic         map_rsp_valid = 1'b0;
  logic [127:0] map_rsp_data = '0;
  logic         cfg_valid = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         stat_row_done;
  logic         stat_error;

  `SCAN_TOP dut (.*);

  // chain lengths and the bits shifted into each chain
  logic [31:0] lengths [CHAINS];
  bit [MAX_LENGTH+EXTRA-1:0] pattern [CHAINS];
  int longest = 0;
  int error_count = 0;
  int early [CHAINS];
  int matched [CHAINS];

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR: %s", message);
  endfunction

  initial begin
    string lengths_file;
    int unsigned state;
    int shift;
    int position;

    if (!$value$plusargs("lengths=%s", lengths_file))
      lengths_file = "lengths.hex";
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = '1;
    $readmemh(lengths_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] === '1 || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        fail($sformatf("no usable length for chain %0d in %s", chain, lengths_file));
        $fatal(1, "SCAN SHIFT FAIL");
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
      early[chain] = 0;
      matched[chain] = 0;
    end

    // a different pseudo-random stream into every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int i = 0; i < MAX_LENGTH + EXTRA; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][i] = state[7];
      end
    end

    // Bit i goes in before rising edge i + 1 and must show at scan_out after
    // edge i + L of a chain of L flops. Before that the chain still holds
    // its unknown start, so an early known bit means a short chain.
    for (shift = 0; shift <= longest + EXTRA; shift++) begin
      if (shift > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          position = shift - lengths[chain];
          if (position < 0) begin
            if (!$isunknown(scan_out[chain]))
              early[chain]++;
          end else if (position < EXTRA) begin
            if (scan_out[chain] === pattern[chain][position])
              matched[chain]++;
            else if (matched[chain] == position)
              fail($sformatf("chain %0d: bit %0d shows %b after %0d edges, expected %b",
                             chain, position, scan_out[chain], shift, pattern[chain][position]));
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      #0.5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #0.5;
      clk = 1'b0;
      axi_clk = 1'b0;
      #0.1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %0d flops, %0d of %0d bits out after %0d edges, %0d known bits before",
               chain, lengths[chain], matched[chain], EXTRA, lengths[chain], early[chain]);
      if (matched[chain] != EXTRA)
        fail($sformatf("chain %0d passed %0d of %0d bits", chain, matched[chain], EXTRA));
      if (early[chain] != 0)
        fail($sformatf("chain %0d showed %0d known bits before its length had passed", chain, early[chain]));
    end
    if (error_count == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
