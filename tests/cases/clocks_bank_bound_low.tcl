dict set clock_skew_bound rule_bank 20
