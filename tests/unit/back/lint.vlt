`verilator_config
// Skip the memory models from the PDK
lint_off -file "*/sg13g2_sram/*"
// Leave the write port's read data open, as the wrapper convention asks
lint_off -rule PINCONNECTEMPTY -file "*/sram_2p_*.sv" -match "*A_DOUT*"
// The delay lines of FFT stages 3 to 5 write each word of delay_q under its own line clock. Every word has
// exactly one driver, but the warning counts drivers by array.
lint_off -rule MULTIDRIVEN -file "*rtl/fft_stage.sv" -match "*delay_q*"
