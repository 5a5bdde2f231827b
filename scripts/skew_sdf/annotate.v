`timescale 1ns/1ps

module skew_sdf_annotate;

  initial
    $sdf_annotate(`SKEW_SDF, ilama_evb_tb.dut);

  // flushed, so that a run of hours can be followed
  initial
    forever begin
      #50000;
      $display("PROGRESS %0t", $time);
      $fflush();
    end

`ifdef SKEW_FORCE_OVERFLOW_NS
  // lane 0's overflow flag held for one lane word, as if its elastic buffer had overflowed
  initial begin
    #(`SKEW_FORCE_OVERFLOW_NS);
    force `SKEW_OVERFLOW_FLOP.Q = 1'b1;
    #25;
    release `SKEW_OVERFLOW_FLOP.Q;
  end
`endif

endmodule
