`timescale 1ns/10ps

module scan_flush_tb;

  `include "ports.svh"

  localparam int MAX_CHAINS = 32;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN = 64;
  localparam real HALF_PERIOD = 5.0;

  int chains;
  int index [MAX_CHAINS];
  int length [MAX_CHAINS];
  int stop [MAX_CHAINS];
  int inverted [MAX_CHAINS];
  int compared [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  bit stream [MAX_CHAINS][MAX_CYCLES];
  int cycles;
  int seed;
  int chain_seed;
  int errors;
  int file;
  int fields;
  int chain;
  int flops;
  int parity;
  string table_name;
  logic expected;

  initial begin
    clk = 1'b0;
`ifdef CHECK_RING_CLK
    ring_clk = 1'b0;
`endif
    scan_enable = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    errors = 0;

    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("SCAN FLUSH FAIL: no +chains table");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(table_name, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot open %s", table_name);
      $finish;
    end

    // chain table: scan port index, flip-flops, inversion parity
    chains = 0;
    cycles = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, flops, parity);
      if (fields == 3) begin
        index[chains] = chain;
        length[chains] = flops;
        inverted[chains] = parity;
        stop[chains] = 2 * flops + MARGIN;
        if (stop[chains] > cycles) begin
          cycles = stop[chains];
        end
        chains = chains + 1;
      end else if (fields > 0) begin
        $display("SCAN FLUSH FAIL: unparsed line in %s", table_name);
        $finish;
      end
    end
    $fclose(file);
    if (chains == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: %0d chains, %0d cycles", chains, cycles);
      $finish;
    end

    // random stream for each chain, seeded by its port so that it does not depend on the other chains run
    for (int c = 0; c < chains; c++) begin
      compared[c] = 0;
      mismatches[c] = 0;
      chain_seed = seed + 1000003 * index[c];
      for (int n = 0; n < cycles; n++) begin
        stream[c][n] = $random(chain_seed);
      end
    end

    // Shift, then compare each output with the input of length cycles before. A chain that has
    // unloaded its pattern takes zeros, which keeps its logic quiet while longer chains shift.
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < chains; c++) begin
        scan_in[index[c]] = n < stop[c] ? stream[c][n] : 1'b0;
      end
      #(HALF_PERIOD);
      clk = 1'b1;
`ifdef CHECK_RING_CLK
      ring_clk = 1'b1;
`endif
      #(HALF_PERIOD);
      clk = 1'b0;
`ifdef CHECK_RING_CLK
      ring_clk = 1'b0;
`endif
      for (int c = 0; c < chains; c++) begin
        if (n >= length[c] - 1 && n < stop[c]) begin
          expected = stream[c][n - length[c] + 1] ^ inverted[c][0];
          compared[c] = compared[c] + 1;
          if (scan_out[index[c]] !== expected) begin
            if (mismatches[c] < 5) begin
              $display("chain %0d: bit %0d is %b after cycle %0d, expected %b", index[c],
                n - length[c] + 1, scan_out[index[c]], n, expected);
            end
            mismatches[c] = mismatches[c] + 1;
          end
        end
      end
    end

    for (int c = 0; c < chains; c++) begin
      $display("chain %0d: %0d flip-flops, inverted %0d, %0d bits compared, %0d mismatches", index[c],
        length[c], inverted[c], compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < length[c] + MARGIN) begin
        errors = errors + 1;
      end
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles, seed %0d", chains, cycles, seed);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", errors, chains);
    end
    $finish;
  end

endmodule
