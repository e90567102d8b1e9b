# clock wire of one bank read register 1.0 ns long, which clocks it after its macro
/gen_bank\\\[6\\\]\\\.u_bank\\\.u_sram\\\.read_data1\\\[0\\\]\\\$_DFF_P_\.CLK /s/([0-9.]*::[0-9.]*)/(1.0000::1.0000)/g
