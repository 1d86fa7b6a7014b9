tb/bte_tb.sv
