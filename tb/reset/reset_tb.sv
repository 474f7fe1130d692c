// Reset bench: from unknown registers through the resets and an idle run, writes results.txt

`timescale 1ns/1ps

module reset_tb;
  import reset_plan::*;

  logic                reset_n = 1'b0;
  logic                checking = 1'b0;
  logic                sample_clk;
  logic [CONTROLS-1:0] control;
  logic [GROUPS-1:0]   data_known;
  logic [GROUPS-1:0]   data_valid;
  logic                released;
  int                  results;
  int                  samples = 0;
  int                  unknown [CONTROLS];
  int                  unknown_data [GROUPS];
  int                  unknown_idle_data [GROUPS];

  reset_dut u_dut (
    .reset_n    (reset_n),
    .sample_clk (sample_clk),
    .control    (control),
    .data_known (data_known),
    .data_valid (data_valid),
    .released   (released)
  );

  // Sequence
  initial begin
    results = $fopen("results.txt", "w");
    #(CHECK_FROM_NS) checking = 1'b1;
    #(RELEASE_NS - CHECK_FROM_NS) reset_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge sample_clk);
    @(negedge sample_clk);
    for (int i = 0; i < CONTROLS; i++) begin
      $fwrite(results, "unknown_count %0s %0d\n", CONTROL_NAMES[i], unknown[i]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      $fwrite(results, "unknown_data_count %0s %0d %0d\n", DATA_NAMES[g], unknown_data[g],
              unknown_idle_data[g]);
    end
    $fwrite(results, "samples %0d\n", samples);
    $fwrite(results, "released %b\n", released);
    $fwrite(results, "end\n");
    $fclose(results);
    $finish;
  end

  // A stopped sample clock ends the run without the end line
  initial begin
    #(LIMIT_NS);
    $fwrite(results, "sample clock stopped at %0.3f ns\n", $realtime);
    $fclose(results);
    $finish;
  end

  // Checks at mid-cycle; unknown data fails only while its valid is high
  always @(negedge sample_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            $fwrite(results, "unknown %0s %b at %0.3f\n", CONTROL_NAMES[i], control[i], $realtime);
          end
          unknown[i]++;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (data_valid[g] && !data_known[g]) begin
          if (unknown_data[g] == 0) begin
            $fwrite(results, "unknown_data %0s at %0.3f\n", DATA_NAMES[g], $realtime);
          end
          unknown_data[g]++;
        end
        if (!data_valid[g] && !data_known[g]) begin
          unknown_idle_data[g]++;
        end
      end
    end
  end

endmodule
