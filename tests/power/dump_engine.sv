module power_dump_engine;

  string file;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, lbist_engine);
    end
  end

endmodule

bind lbist_engine power_dump_engine u_power_dump ();
