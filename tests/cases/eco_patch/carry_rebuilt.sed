/^ NAND2x1_ASAP7_75t_SL _25540_ (\.A(_07435_),$/,/^    \.Y(_07436_));$/c\
 wire case_carry_high;\
 OR2x2_ASAP7_75t_L case_carry_or (.A(_07391_),\
    .B(_07422_),\
    .Y(case_carry_high));\
 OAI21x1_ASAP7_75t_L case_carry_oai (.A1(case_carry_high),\
    .A2(_07414_),\
    .B(_07435_),\
    .Y(_07436_));
