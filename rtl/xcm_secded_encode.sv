module xcm_secded_encode (
    input  logic [56:0] data,
    output logic [63:0] codeword
);

    // data positions skip the powers of two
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

    logic [5:0] check;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            check[k] = ^(data & check_mask(3'(k)));
        end
    end

    assign codeword[56:0] = data;
    assign codeword[62:57] = check;
    assign codeword[63] = ^{data, check};

endmodule
