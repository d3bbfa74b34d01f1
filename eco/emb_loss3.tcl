# Trial change: EMB alignment lost after three disagreeing multiblocks

# Nets of the base, named by the pins that drive them
proc net_of {inst pin} {
  return [[[find_pin $inst $pin] getNet] getName]
}

# Free a spare for editing
proc release_spare {inst} {
  [[find_pin $inst VDD] getInst] setDoNotTouch 0
}

set cluster spare10
set high ${cluster}_high
foreach tie {low high} {
  [[block] findNet ${cluster}_$tie] setDoNotTouch 0
}

# Signals of u_sh_decode in the base
set mismatch       [net_of u_sh_decode/_280_ Y]
set mismatch_n     [net_of u_sh_decode/_281_ Y]
set disagree_n     [net_of {u_sh_decode/disagree$_SDFFE_PP0P_} QN]
set disagree       [net_of u_sh_decode/_285_ Y]
set check_block_n  [net_of u_sh_decode/_166_ Y]
set emb_aligned_n  [net_of {u_sh_decode/emb_aligned$_SDFFE_PP0P_} QN]
set reset_aligned  [net_of u_sh_decode/_278_ Y]
set second_n       [net_of ${cluster}_sdfh0 QN]

foreach spare {sdfh0 inv0 inv1 nor0 nor1 nand0 aoi0 oai0 xor0 ao0} {
  release_spare ${cluster}_$spare
}

# Second count bit, its true value
eco_connect ${cluster}_inv0 A $second_n
eco_connect ${cluster}_inv0 Y emb_second

# First bit counts a disagreement only while the second is 0
eco_connect ${cluster}_nor0 A $mismatch_n
eco_connect ${cluster}_nor0 B emb_second
eco_connect ${cluster}_nor0 Y emb_first_mismatch
eco_connect u_sh_decode/_284_ B emb_first_mismatch

# Alignment is lost on a disagreement with the count at 2 (second 1, first 0)
eco_connect ${cluster}_nand0 A emb_second
eco_connect ${cluster}_nand0 B $disagree_n
eco_connect ${cluster}_nand0 Y emb_count_not_two
eco_connect u_sh_decode/_282_ C emb_count_not_two

# Multiblock end with both alignments held, and its inverse
eco_connect ${cluster}_nor1 A $check_block_n
eco_connect ${cluster}_nor1 B $emb_aligned_n
eco_connect ${cluster}_nor1 Y emb_check
eco_connect ${cluster}_inv1 A emb_check
eco_connect ${cluster}_inv1 Y emb_check_n

# Second bit: set on a disagreement with the first at 1, cleared on the
# next checked multiblock, held otherwise, under the reset and alignment
eco_connect ${cluster}_aoi0 A1 emb_second
eco_connect ${cluster}_aoi0 A2 $high
eco_connect ${cluster}_aoi0 B1 $mismatch
eco_connect ${cluster}_aoi0 B2 $disagree
eco_connect ${cluster}_aoi0 Y emb_second_idle
eco_connect ${cluster}_oai0 A1 emb_check_n
eco_connect ${cluster}_oai0 A2 emb_second_idle
eco_connect ${cluster}_oai0 B1 $high
eco_connect ${cluster}_oai0 B2 $high
eco_connect ${cluster}_oai0 Y emb_second_toggle
eco_connect ${cluster}_xor0 A emb_second
eco_connect ${cluster}_xor0 B emb_second_toggle
eco_connect ${cluster}_xor0 Y emb_second_step
eco_connect ${cluster}_ao0 A1 $reset_aligned
eco_connect ${cluster}_ao0 A2 emb_second_step
eco_connect ${cluster}_ao0 Y emb_second_next
eco_connect ${cluster}_sdfh0 D emb_second_next
