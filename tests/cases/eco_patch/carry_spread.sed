/^ NAND2x1_ASAP7_75t_SL _25540_ (\.A(_07435_),$/,/^    \.Y(_07436_));$/c\
 wire case_term0;\
 wire case_term1;\
 wire case_term2;\
 AND2x2_ASAP7_75t_L case_and0 (.A(_07435_),\
    .B(_07391_),\
    .Y(case_term0));\
 AND2x2_ASAP7_75t_L case_and1 (.A(_07435_),\
    .B(_07422_),\
    .Y(case_term1));\
 AND2x2_ASAP7_75t_L case_and2 (.A(_07435_),\
    .B(_07414_),\
    .Y(case_term2));\
 NOR3x1_ASAP7_75t_L case_nor (.A(case_term0),\
    .B(case_term1),\
    .C(case_term2),\
    .Y(_07436_));
