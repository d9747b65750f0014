# Shared lane multipliers

# The commit leaves the multipliers alone and the miter asserts both lanes'
# operand registers equal, so the new lane may take its byte products from
# the old lane's multipliers, leaving the solvers one copy of each.
flatten
select -set new_multipliers w:u_new.high0 w:u_new.low0 w:u_new.high1 w:u_new.low1 %u %u %u %ci1 t:$mul %i
select -assert-count 4 @new_multipliers
select -assert-count 4 @new_multipliers t:$mul %i
delete @new_multipliers

# Drive the new lane's products from the old lane
connect -set u_new.high0 u_old.high0
connect -set u_new.low0 u_old.low0
connect -set u_new.high1 u_old.high1
connect -set u_new.low1 u_old.low1

# Check four multipliers remain, all in the old lane
select -assert-count 4 t:$mul
select -assert-count 4 w:u_old.high0 w:u_old.low0 w:u_old.high1 w:u_old.low1 %u %u %u %ci1 t:$mul %i
opt_clean
