s/s2_hit_flags <= hit;/s2_hit_flags <= {hit[STAGE_ENTRIES-1:1], 1'b0};/
