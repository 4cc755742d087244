read_slang -DSYNTHESIS rtl/resampler/resampler_pkg.sv rtl/wrap/ecp5_cells.sv rtl/wrap/rpd_rom.sv rtl/wrap/rpd_mult18.sv rtl/resampler/resampler_coeff.sv rtl/resampler/resampler_tap.sv rtl/resampler/resampler.sv flow/ooc/resampler_x4.sv --top resampler_x4
synth_ecp5 -top resampler_x4 -nowidelut
stat
