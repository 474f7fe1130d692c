# Release 1.2 slice: one SRAM data input moves to the neighbouring tie cell
disconnect u_tables.u_bank0_records.u_macro wd_in[8]
connect u_tables.u_bank0_records.u_macro wd_in[8] net1385
