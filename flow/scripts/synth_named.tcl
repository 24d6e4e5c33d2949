# ----------------------------------------------------------------------------
# synth_named.tcl  Register arrays and flop names kept for proofs
# ----------------------------------------------------------------------------

# Register arrays
# Unpacked arrays reach synthesis as memories. Mapped later, memory_share
# joins words written in the same cycle into one wide word and renumbers its
# bits, so they are mapped here, one flop word to each array element.
yosys proc
memory_collect
memory_map
opt_clean

# SRAM mask flops
# Every wmask0 bit loads p0_we, and opt_dff narrows such a word to one flop
# that drives all four pin drivers. One-bit flops keep a flop per mask pin.
select -set mask_flops w:wmask0_q %ci1 {t:$dff} %i
splitnets w:wmask0_q
splitcells @mask_flops

# State encoding
# A recoded state machine keeps its old binary register wherever the state
# also feeds a data path (weight ingest's fill_set into cur_set), and that
# unnamed copy has no partner in the RTL. Every state register keeps the
# RTL's encoding instead.
fsm_detect
setattr -set fsm_encoding {"none"} a:fsm_encoding

# Flop identity
# Flops with the same inputs (the sequencer's side and set commands, the
# register file's read indexes) would be merged by opt_merge, leaving the
# RTL's other register without a partner in the netlist. A kept flop is not
# merged, and a constant one is still removed.
setattr -set keep 1 {t:$*dff*}
