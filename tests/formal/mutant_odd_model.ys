# ============================================================================
# mutant_odd_model.ys  Both-edge AIGER model of the odd mutant check
# ============================================================================

# Sources are read by the caller, which sets the check's parameters
prep -top mutant_odd_check
hierarchy -smtcheck

# Both clock edges, each flop and latch on the global step
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check -assert
setundef -undriven -anyseq
opt -fast

# Bit-level model
flatten
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map mutant_odd.aim mutant_odd.aig
