module power_dump_top;

  string file;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, lbist_top);
    end
  end

endmodule

bind lbist_top power_dump_top u_power_dump ();
