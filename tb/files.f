tb/mvc_model.sv
tb/mvc_axi_slave.sv
tb/mvc_video_source.sv
tb/mvc_apb_driver.sv
tb/mvc_output_checker.sv
tb/mvc_tb.sv
