`timescale 1ns/1ps

module chain_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_LENGTH = 1 << 16;
  localparam int COMPARED = 64;

  int length [CHAINS];
  bit inversion [CHAINS];
  bit listed [CHAINS];
  bit pattern [CHAINS][];
  int longest;
  int errors;

  // chain lengths and inversions from the trace of the netlist
  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inversion[chain] = chain_inversion[0];
      listed[chain] = 1'b1;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $fatal(1, "chain %0d is not in %s", index, path);
      end
      longest = (length[index] > longest) ? length[index] : longest;
    end
  end

  // shift a random pattern and compare each bit once it has passed the chain
  initial begin
    int seed;
    int edges;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #1;
    for (int index = 0; index < CHAINS; index++) begin
      pattern[index] = new[longest + COMPARED];
      for (int bit_index = 0; bit_index < longest + COMPARED; bit_index++) begin
        pattern[index][bit_index] = $urandom(seed + index * 7919 + bit_index) % 2;
      end
    end

    for (edges = 0; edges < longest + COMPARED; edges++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        if (edges >= length[index]) begin
          if (scan_out[index] !== (pattern[index][edges - length[index]] ^ inversion[index])) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d, edge %0d: scan_out %b, expected %b", index, edges, scan_out[index],
                     pattern[index][edges - length[index]] ^ inversion[index]);
            end
          end
        end
        scan_in[index] = pattern[index][edges];
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      $display("chain %0d: %0d flip-flops, %0d bits compared", index, length[index], longest + COMPARED - length[index]);
    end
    if (errors > 0) begin
      $fatal(1, "SCAN SHIFT FAIL, %0d wrong bits", errors);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
