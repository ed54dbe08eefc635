# Release 1.5 of the lane: a staging demand that has wrapped below zero counts as room (plan, Metal-only ECO of
# release 1.5). Flops hold the complement of their register on QN, so _04392_, _04393_ and _04394_ are the
# complements of staging_last[8], [9] and [10], and _05343_ that of active. _17424_ was active, context room and the
# old staging room together, and feeds the link credit and the outstanding count.
#
# driver  net      instance                              pin
driver    _04392_  u_input.staging_last[8]$_SDFF_PP0_    QN
driver    _04393_  u_input.staging_last[9]$_SDFF_PP0_    QN
driver    _04394_  u_input.staging_last[10]$_SDFF_PP0_   QN
driver    _05343_  u_input.active$_SDFFE_PP0P_           QN
driver    _17423_  _32897_                               Y
driver    _17424_  _32898_                               Y
#
# gate  name             spare               pins
gate    wrap_n           spare_06_or_and_1   A1=_04393_ A2=_04392_ B=_04394_ Y=eco_wrap_n
gate    wrap_active      spare_06_nor_2      A=_05343_ B=eco_wrap_n Y=eco_wrap_active
gate    credit_room      spare_06_and_or_1   A1=_17423_ A2=eco_wrap_active B=_17424_ Y=eco_credit_room
#
# move  instance  pin  from     to
move    _32899_   A    _17424_  eco_credit_room
move    _36214_   B    _17424_  eco_credit_room
