`verilator_config
// Skip the memory models from the PDK
lint_off -file "*/sg13g2_sram/*"
// Leave the write port's read data open, as the wrapper convention asks
lint_off -rule PINCONNECTEMPTY -file "*/sram_2p_*.sv" -match "*A_DOUT*"
