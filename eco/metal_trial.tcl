# Metal-only trial: a spare buffer put into the net from one lambda table bit
# to its loads. The register file's paths run on hclk with over a nanosecond
# of slack, and a buffer changes no function.
set register {registers.lambda\[92\]$_SDFFE_PP0P_}
set net [[[eco_find_inst $register] findITerm QN] getNet]
eco_insert_buffer [eco_spare BUFx2_ASAP7_75t_L $register] [$net getName]
