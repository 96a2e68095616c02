module power_trace;
  string path = "workload.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", path));
    $dumpfile(path);
    $dumpvars(0, oqb_tb.dut);
  end
endmodule

bind oqb_tb power_trace u_power_trace();
