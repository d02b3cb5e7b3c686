rtl/ecmp_pkg.sv
model/ecmp_model_pkg.sv
tb/ecmp_bench_if.sv
tb/ecmp_bench_pkg.sv
tb/ecmp_classifier_tb.sv
