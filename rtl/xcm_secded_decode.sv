module xcm_secded_decode (
    input  logic [63:0] codeword,
    output logic [56:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    function automatic logic [56:0] check_mask(logic [2:0] check);
        logic [56:0] mask;
        logic [5:0] place;
        int index;
        mask = '0;
        index = 0;
        for (int position = 3; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                place = 6'(position);
                mask[index] = place[check];
                index++;
            end
        end
        return mask;
    endfunction

    function automatic logic [5:0] data_position(int bit_index);
        int index;
        logic [5:0] found;
        index = 0;
        found = '0;
        for (int position = 3; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (index == bit_index) begin
                    found = position[5:0];
                end
                index++;
            end
        end
        return found;
    endfunction

    logic [5:0]  syndrome;
    logic        parity;
    logic [56:0] flip;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            syndrome[k] = codeword[57 + k] ^ (^(codeword[56:0] & check_mask(3'(k))));
        end
    end

    assign parity = ^codeword;

    always_comb begin
        for (int i = 0; i < 57; i++) begin
            flip[i] = parity && (syndrome == data_position(i));
        end
    end

    assign data = codeword[56:0] ^ flip;
    assign corrected = parity;
    assign uncorrectable = !parity && (syndrome != 6'd0);

endmodule
