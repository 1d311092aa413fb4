`timescale 1ns/1ps

module xcm_scan_tb;

  `include "scan_chains.svh"

  localparam time HALF_PERIOD = 20ns;
  localparam int MARGIN = 64;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  xcm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_rx0_valid (1'b0),
    .hdr_rx0_ready (),
    .hdr_rx0_data  (192'd0),
    .hdr_tx0_valid (1'b0),
    .hdr_tx0_ready (),
    .hdr_tx0_data  (192'd0),
    .hdr_rx1_valid (1'b0),
    .hdr_rx1_ready (),
    .hdr_rx1_data  (192'd0),
    .hdr_tx1_valid (1'b0),
    .hdr_tx1_ready (),
    .hdr_tx1_data  (192'd0),
    .cmd_valid     (1'b0),
    .cmd_ready     (),
    .cmd_data      (128'd0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_data      (),
    .evt_valid     (),
    .evt_ready     (1'b0),
    .evt_data      (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int shifts;
  logic [31:0] driven [CHAIN_COUNT];
  logic [31:0] expected [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];
  string failed;

  // pattern
  function automatic logic [31:0] next_state(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'd0);
  endfunction

  initial begin
    shifts = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length(chain) + MARGIN > shifts) begin
        shifts = chain_length(chain) + MARGIN;
      end
      driven[chain] = 32'h5eed_0001 + 32'h0101_0000 * chain;
      expected[chain] = driven[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    #(HALF_PERIOD);
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = driven[chain][0];
        driven[chain] = next_state(driven[chain]);
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      apb_pclk = 1'b1;
      #(HALF_PERIOD);

      // compare once the first bit is through
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (shift >= chain_length(chain)) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[chain][0]) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift;
            end
            wrong[chain]++;
          end
          expected[chain] = next_state(expected[chain]);
        end
      end
      clk = 1'b0;
      apb_pclk = 1'b0;
    end

    // results
    failed = "";
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (wrong[chain] != 0) begin
        $display("chain %0d FAIL: %0d registers, %0d of %0d bits wrong, the first after shift %0d", chain,
                 chain_length(chain), wrong[chain], checked[chain], first_wrong[chain]);
        failed = {failed, $sformatf(" %0d", chain)};
      end else begin
        $display("chain %0d pass: %0d registers, %0d bits checked", chain, chain_length(chain), checked[chain]);
      end
    end
    if (failed != "") begin
      $fatal(1, "SCAN FAIL on chains%s after %0d shifts", failed, shifts);
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAIN_COUNT, shifts);
    $finish;
  end

endmodule
