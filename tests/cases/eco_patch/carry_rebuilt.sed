/^ NAND2x[0-9a-z_]*_ASAP7_75t_[A-Z]* @nand@ (/,/);$/c\
 wire case_carry_high;\
@products@
 OR2x2_ASAP7_75t_L case_carry_or (.A(@term0@),\
    .B(@term1@),\
    .Y(case_carry_high));\
 OAI21x1_ASAP7_75t_L case_carry_oai (.A1(case_carry_high),\
    .A2(@term2@),\
    .B(@sum@),\
    .Y(@out@));
