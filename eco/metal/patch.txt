# ============================================================================
# patch.txt : metal revision 1 on the spares of the release 1.3 base
# ============================================================================

# Signals of the base, found by their function over ports (p:) and
# registers (r:), never by a net's name
anchor  e0          p:nz_data[49]
anchor  e1          p:nz_data[113]
anchor  e2          p:nz_data[177]
anchor  v1          p:nz_data[114]
anchor  v2          p:nz_data[178]
anchor  v3          p:nz_data[242]
anchor  beat_valid  p:nz_valid
anchor  ready       r:entry.ready
anchor  core_reset  r:core_reset_sync.reset
anchor  flag_n      ~r:entry.beat_error
anchor  read_upper_n  ~(p:ring_in_valid & ~r:ring_reset_sync.reset & p:ring_in_frame[47] & ~p:ring_in_frame[46] & ~(p:ring_in_frame[45] | p:ring_in_frame[44] | p:ring_in_frame[43] | p:ring_in_frame[42] | p:ring_in_frame[41] | p:ring_in_frame[40] | p:ring_in_frame[39] | p:ring_in_frame[38] | p:ring_in_frame[37] | p:ring_in_frame[36]))
anchor  a35         p:ring_in_frame[35]
anchor  a34         p:ring_in_frame[34]
anchor  a33         p:ring_in_frame[33]
anchor  a32         p:ring_in_frame[32]

# BEAT_ERROR: set only by a valid entry above the lowest end-of-block entry
near     entry.beat_error
gate     end_01        OR2x2    A=e0 B=e1
gate     end_012_n     NOR3x1   A=e0 B=e1 C=e2
gate     set_low       AO22x1   A1=e0 A2=v1 B1=end_01 B2=v2
gate     valid3_n      INVx2    A=v3
gate     set_high      NOR2x1   A=end_012_n B=valid3_n
gate     take          AND2x2   A=beat_valid B=ready
gate     set_n         OAI21x1  A1=set_low A2=set_high B=take
gate     flag_next     AOI21x1  A1=flag_n A2=set_n B=core_reset
endpoint entry.beat_error D flag_next

# REVISION: a read of address 0x03 answers bit 0 from a tie-high connection
near     ring.ring_out_frame[0]
gate     address_32_n  OR2x2    A=a35 B=a34
gate     address_10_n  NAND2x1  A=a33 B=a32
gate     read_revision NOR3x1   A=read_upper_n B=address_32_n C=address_10_n
gate     frame0_next   AO22x1   A1=old A2=tie_hi B1=read_revision B2=tie_hi
endpoint ring.ring_out_frame[0] D frame0_next
