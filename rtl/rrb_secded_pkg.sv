// SEC-DED (72,64) code tables

package rrb_secded_pkg;

    // Return the check column of data bit index: every weight-3 byte, then weight-5 bytes
    function automatic logic [7:0] data_column(input int index);
        int found;
        found = 0;
        for (int weight = 3; weight <= 5; weight += 2) begin
            for (int value = 0; value < 256; value++) begin
                logic [7:0] column;
                int ones;
                column = value[7:0];
                ones = 0;
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    ones += int'(column[bit_index]);
                end
                if (ones == weight) begin
                    if (found == index) begin
                        return column;
                    end
                    found++;
                end
            end
        end
        return 8'h00;
    endfunction

    // Return the data bits that feed check bit row
    function automatic logic [63:0] row_mask(input logic [2:0] row);
        logic [63:0] mask;
        for (int index = 0; index < 64; index++) begin
            logic [7:0] column;
            column = data_column(index);
            mask[index] = column[row];
        end
        return mask;
    endfunction

    // Return, for each syndrome, whether it names a single data or check bit
    function automatic logic [255:0] single_syndromes();
        logic [255:0] table_bits;
        table_bits = '0;
        for (int index = 0; index < 64; index++) begin
            table_bits[data_column(index)] = 1'b1;
        end
        for (int index = 0; index < 8; index++) begin
            table_bits[1 << index] = 1'b1;
        end
        return table_bits;
    endfunction

endpackage
