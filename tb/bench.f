// -----------------------------------------------------------------------------
// bench.f                   testbench sources after the RTL list
// -----------------------------------------------------------------------------
+incdir+tb
model/cachalote_model.sv
tb/cachalote_tb_pkg.sv
tb/cachalote_tb.sv
