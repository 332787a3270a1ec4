// Edge counter bound into every clock gate cell, for the idle clock run of pws_tb
module pws_gate_probe (
  input logic GCLK
);
  string name;

  initial begin
    name = $sformatf("%m");
    $root.pws_tb.gate_edges[name] = 0;
  end

  always @(posedge GCLK)
    if ($root.pws_tb.gate_watching)
      $root.pws_tb.gate_edges[name]++;
endmodule

bind ICGx2_ASAP7_75t_R pws_gate_probe u_gate_probe (.GCLK(GCLK));
