rtl/fft_pkg.sv
rtl/fft.sv
rtl/fft_stage.sv
rtl/fft_stage_sram2p.sv
rtl/fft_stage_sram1p.sv
rtl/fft_butterfly.sv
rtl/fft_w8_multiply.sv
rtl/fft_twiddle_multiply.sv
rtl/fft_twiddle_rom.sv
rtl/sram_2p_256x32.sv
rtl/sram_2p_512x32.sv
rtl/sram_1p_64x64.sv
rtl/sram_1p_256x64.sv
rtl/clock_gate.sv
tests/unit/fft/sg13g2_slgcp_1.sv
tests/unit/fft/tb_fft.sv
