// Handshake, reset-window and unknown-value checks at the pins of car_top
module car_tb_pin_checks (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        enable_off,

  input  logic        pix_in_valid,
  input  logic        pix_in_ready,
  input  logic        pix_out_valid,
  input  logic        pix_out_ready,
  input  logic [39:0] pix_out_data,
  input  logic [1:0]  pix_out_stripe,
  input  logic        pix_out_sof,
  input  logic        pix_out_eol,
  input  logic        side_valid,
  input  logic        side_ready,

  input  logic        axi_awvalid,
  input  logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  input  logic        axi_rready,

  output int          errors
);

  // A count of n means that the edge after this sample is the n-th one since
  // the reset pin last changed.
  int core_low = 0;
  int core_high = 0;
  int core_low_run = 0;
  int core_axi_low = 0;
  int core_axi_high = 0;
  int core_axi_low_run = 0;
  int axi_low = 0;
  int axi_high = 0;
  int axi_low_run = 0;

  bit core_window = 1'b0;
  bit core_axi_window = 1'b0;
  bit axi_window = 1'b0;
  bit core_acted = 1'b0;
  bit axi_acted = 1'b0;

  bit out_hold = 1'b0;
  logic [43:0] out_held;
  bit b_hold = 1'b0;
  logic [1:0] b_held;
  bit r_hold = 1'b0;
  logic [33:0] r_held;

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;

  int error_total = 0;

  assign errors = error_total;

  function automatic void flag(input string message);
    error_total++;
    if (error_total <= 30)
      $display("ERROR: t=%0t pins: %s", $realtime, message);
  endfunction

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // Core domain, sampled at every rising edge of clk. Every pin is read before
  // the edge updates it, as it stood during the cycle.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0)
        core_low_run = core_low;
      core_low = 0;
      core_high++;
    end
    core_window = (rst_n !== 1'b1 && core_low >= 4) || (rst_n === 1'b1 && core_high <= 3 && core_low_run >= 4);
    if (core_low >= 4)
      core_acted = 1'b1;

    // no handshake while the core is in reset
    if (core_window) begin
      if (pix_in_valid === 1'b1 && pix_in_ready !== 1'b0)
        flag("pixel input handshake inside the core reset window");
      if (side_valid === 1'b1 && side_ready !== 1'b0)
        flag("side record handshake inside the core reset window");
      if (pix_out_valid !== 1'b0)
        flag("pix_out_valid not low inside the core reset window");
    end

    // readies low while CTRL.ENABLE is known to be 0
    if (enable_off && core_acted && !core_window) begin
      if (pix_in_ready !== 1'b0)
        flag("pix_in_ready high while CTRL.ENABLE is 0");
      if (side_ready !== 1'b0)
        flag("side_ready high while CTRL.ENABLE is 0");
    end

    // output beat held until taken
    if (out_hold && !core_window) begin
      if (pix_out_valid !== 1'b1)
        flag("pix_out_valid dropped before the handshake");
      else if ({pix_out_sof, pix_out_eol, pix_out_stripe, pix_out_data} !== out_held)
        flag($sformatf("pix_out beat changed before the handshake: %h then %h", out_held, {pix_out_sof, pix_out_eol, pix_out_stripe, pix_out_data}));
    end
    out_hold = core_acted && (pix_out_valid === 1'b1) && (pix_out_ready !== 1'b1) && !core_window;
    out_held = {pix_out_sof, pix_out_eol, pix_out_stripe, pix_out_data};

    // no unknown outputs once reset has acted
    if (core_acted) begin
      if ($isunknown({pix_in_ready, pix_out_valid, side_ready}))
        flag("unknown value on pix_in_ready, pix_out_valid or side_ready");
      if (pix_out_valid === 1'b1 && $isunknown({pix_out_sof, pix_out_eol, pix_out_stripe, pix_out_data}))
        flag("unknown value on a valid output beat");
    end
  end

  // AXI domain, sampled at every rising edge of axi_clk
  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      axi_low++;
      axi_high = 0;
    end else begin
      if (axi_low > 0)
        axi_low_run = axi_low;
      axi_low = 0;
      axi_high++;
    end
    if (rst_n !== 1'b1) begin
      core_axi_low++;
      core_axi_high = 0;
    end else begin
      if (core_axi_low > 0)
        core_axi_low_run = core_axi_low;
      core_axi_low = 0;
      core_axi_high++;
    end
    axi_window = (axi_rst_n !== 1'b1 && axi_low >= 4) || (axi_rst_n === 1'b1 && axi_high <= 3 && axi_low_run >= 4);
    core_axi_window = (rst_n !== 1'b1 && core_axi_low >= 4) || (rst_n === 1'b1 && core_axi_high <= 3 && core_axi_low_run >= 4);
    if (axi_low >= 4)
      axi_acted = 1'b1;

    aw_fire = axi_awvalid === 1'b1 && axi_awready === 1'b1;
    w_fire = axi_wvalid === 1'b1 && axi_wready === 1'b1;
    b_fire = axi_bvalid === 1'b1 && axi_bready === 1'b1;
    ar_fire = axi_arvalid === 1'b1 && axi_arready === 1'b1;
    r_fire = axi_rvalid === 1'b1 && axi_rready === 1'b1;

    // request channels closed in either reset window
    if (axi_window || core_axi_window) begin
      if (aw_fire || w_fire || ar_fire)
        flag($sformatf("AXI request handshake inside a reset window (aw %b w %b ar %b)", aw_fire, w_fire, ar_fire));
    end
    if (core_axi_window && axi_acted && {axi_awready, axi_wready, axi_arready} !== 3'b000)
      flag("AXI readies not low while the core is in reset");

    // The slave keeps answering during a core reset, so only an AXI reset
    // closes the response channels.
    if (axi_window && (b_fire || r_fire))
      flag("AXI response handshake inside the AXI reset window");

    // Every response must answer an accepted access. An AXI reset drops what
    // the slave owes.
    if (axi_rst_n !== 1'b1 && axi_low == 4) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end
    if (b_fire && axi_acted) begin
      if (b_count >= smaller(aw_count, w_count))
        flag("write response without an outstanding write");
      b_count++;
    end
    if (r_fire && axi_acted) begin
      if (r_count >= ar_count)
        flag("read response without an outstanding read");
      r_count++;
    end
    if (aw_fire)
      aw_count++;
    if (w_fire)
      w_count++;
    if (ar_fire)
      ar_count++;

    // responses held until taken
    if (b_hold && !axi_window) begin
      if (axi_bvalid !== 1'b1 || axi_bresp !== b_held)
        flag("write response changed before the handshake");
    end
    if (r_hold && !axi_window) begin
      if (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_held)
        flag("read response changed before the handshake");
    end
    b_hold = axi_acted && (axi_bvalid === 1'b1) && (axi_bready !== 1'b1) && !axi_window;
    b_held = axi_bresp;
    r_hold = axi_acted && (axi_rvalid === 1'b1) && (axi_rready !== 1'b1) && !axi_window;
    r_held = {axi_rresp, axi_rdata};

    if (axi_acted) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        flag("unknown value on an AXI ready or valid");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        flag("unknown value on axi_bresp");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
        flag("unknown value on axi_rdata or axi_rresp");
    end
  end

endmodule
