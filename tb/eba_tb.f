tb/cells/ICGx1_ASAP7_75t_R.sv
tb/eba_model.sv
tb/eba_tb.sv
