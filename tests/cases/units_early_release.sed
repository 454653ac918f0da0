# RTL whose ready flags and logic leave reset one edge early, as before the
# reset synchronizer fanned out only its second stage, for the unit benches
s/^\( *assign reset_n *= *test_mode ? rst_n : \)stage3;/\1stage2;/
s/^\( *assign release_n *= *test_mode ? rst_n : \)stage2;/\1stage1;/
