# the name of the request valid net changed in the partition's SPEF, so that net keeps no parasitics
s/^\(\*[0-9]*\) req_valid$/\1 req_valid_renamed/
