# laypnr's tree builder spends skew on timing unless bounded, and takes a slew aim of its own.
set tree_options [list -max_skew $max_clock_skew -max_slew $clock_slew_aim]
