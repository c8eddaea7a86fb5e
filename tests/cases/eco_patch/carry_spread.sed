/^ NAND2x[0-9a-z_]*_ASAP7_75t_[A-Z]* @nand@ (/,/);$/c\
 wire case_term0;\
 wire case_term1;\
 wire case_term2;\
@products@
 AND2x2_ASAP7_75t_L case_and0 (.A(@sum@),\
    .B(@term0@),\
    .Y(case_term0));\
 AND2x2_ASAP7_75t_L case_and1 (.A(@sum@),\
    .B(@term1@),\
    .Y(case_term1));\
 AND2x2_ASAP7_75t_L case_and2 (.A(@sum@),\
    .B(@term2@),\
    .Y(case_term2));\
 NOR3x1_ASAP7_75t_L case_nor (.A(case_term0),\
    .B(case_term1),\
    .C(case_term2),\
    .Y(@out@));
