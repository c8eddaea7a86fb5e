/^ NAND2x[0-9a-z_]*_ASAP7_75t_[A-Z]* @nand@ (/,/);$/c\
 wire case_low0;\
 wire case_low1;\
 wire case_low2;\
 wire case_no_carry;\
 wire case_sum_low;\
@products@
 INVx1_ASAP7_75t_L case_inverter0 (.A(@term0@),\
    .Y(case_low0));\
 INVx1_ASAP7_75t_L case_inverter1 (.A(@term1@),\
    .Y(case_low1));\
 INVx1_ASAP7_75t_L case_inverter2 (.A(@term2@),\
    .Y(case_low2));\
 AND3x1_ASAP7_75t_L case_and (.A(case_low0),\
    .B(case_low1),\
    .C(case_low2),\
    .Y(case_no_carry));\
 INVx1_ASAP7_75t_L case_inverter3 (.A(@sum@),\
    .Y(case_sum_low));\
 OR2x2_ASAP7_75t_L case_or (.A(case_sum_low),\
    .B(case_no_carry),\
    .Y(@out@));
