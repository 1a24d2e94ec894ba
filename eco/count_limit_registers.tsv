# The registers of the patched RTL that the change of eco/count_limit.tsv makes from spare flops, each with the spare
# flop that holds it; make eco-equiv gives them to the equivalence tool as search hints, which it does not believe.
u_control.u_config_regs.errors[5]	spare_05_flop_1
u_reducer.u_carry.count_limit	spare_06_flop_1
u_reducer.u_local.summary_info[0]	spare_14_flop_1
