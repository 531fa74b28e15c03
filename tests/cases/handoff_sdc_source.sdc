# the committed constraints, which read the sign-off command's SDC library, in
# place of the hand-off file
source constraints/rule_bank.func.sdc
