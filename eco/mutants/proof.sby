# ------------------------------------------------------------------
# proof.sby    Miter of original and mutated configuration core
# ------------------------------------------------------------------

[options]
mode prove
multiclock on

[engines]
abc scorr -F 2; pdr

[script]
plugin -i slang
read_slang --top pimc_cfg_miter --single-unit --ignore-timing pimc_pkg.sv ICGx1_ASAP7_75t_R.sv pimc_clock_gate.sv pimc_sat_counters.sv pimc_cfg_parser.sv pimc_cfg_registers.sv pimc_cfg_core.sv pimc_cfg_parser_mutant.sv pimc_cfg_registers_mutant.sv pimc_cfg_core_mutant.sv pimc_cfg_miter.sv
prep -top pimc_cfg_miter

[files]
pimc_pkg.sv
ICGx1_ASAP7_75t_R.sv
pimc_clock_gate.sv
pimc_sat_counters.sv
pimc_cfg_parser.sv
pimc_cfg_registers.sv
pimc_cfg_core.sv
pimc_cfg_parser_mutant.sv
pimc_cfg_registers_mutant.sv
pimc_cfg_core_mutant.sv
pimc_cfg_miter.sv
