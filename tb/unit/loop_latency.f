rtl/dfe_tables_pkg.sv
rtl/clock_gate.sv
rtl/nco_sine_table.sv
rtl/adc_capture.sv
rtl/if_mixer.sv
rtl/halfband1.sv
rtl/halfband2.sv
rtl/pilot_loop.sv
tb/unit/loop_latency_tb.sv
