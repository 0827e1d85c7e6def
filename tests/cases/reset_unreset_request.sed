# Drops the reset of llc_req_valid from a copy of pwo_slice_request.sv
/^[[:space:]]*llc_req_valid <= 1'b0;[[:space:]]*$/d
