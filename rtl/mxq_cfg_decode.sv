// ============================================================================
// mxq_cfg_decode.sv : drop configuration words with reserved formats
// ============================================================================

module mxq_cfg_decode (
    input  logic          in_valid,
    input  logic          in_type,
    input  logic [1023:0] in_data,
    output logic [7:0]    slice_valid
);

    // Reserved format codes 5 to 7
    // Only the valid bits pass through logic here. The data and type bits run
    // straight to the stations, which sit up to four slice rows away.
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            slice_valid[s] = in_valid && !(in_type && in_data[128*s+2] && (in_data[128*s+1] || in_data[128*s]));
        end
    end

endmodule
