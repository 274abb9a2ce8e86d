/^PINS /,/^END PINS/s/^\( *- scan_out\[[0-9]*\] + NET \)scan_out/\1scan_chain_out/
