# The SRAM clock pins joined leaves after the tree was built, so laypnr evens the tree out again.
repair_clock_tree -max_skew $max_clock_skew -max_slew $clock_slew_aim
