read_db $::env(SOURCE)

# OUTLINE OF THE FIRST FULL PASS
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 153.36 153.36} \
  -core_area {1.08 1.08 152.28 152.28}

write_db $::env(RESULT)
