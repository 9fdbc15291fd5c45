// Simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    integer row;

    // Stuck-at fault for BIST tests, planted only in the instances that +memory_fault names
    reg          fault_planted;
    reg [7:0]    fault_row;
    integer      fault_bit;
    reg          fault_value;
    real         fault_from_ns;
    real         fault_to_ns;
    reg [127:0]  read_word;
    string       fault_list;
    string       fault_path;
    integer      fault_start;
    integer      fault_index;
    integer      fault_number;

    // Match a name such as u_bank_ne.u_tag0 against consecutive parts of a path. A part may carry
    // a prefix, because a flattened netlist can rename u_tag0 to u_u_tag0.
    function automatic bit names_wrapper(input string path, input string name);
        string  path_parts [$];
        string  name_parts [$];
        string  part;
        integer first;
        integer index;
        integer offset;
        bit     found;
        first = 0;
        for (index = 0; index <= path.len(); index = index + 1) begin
            if (index == path.len() || path[index] == ".") begin
                path_parts.push_back(path.substr(first, index - 1));
                first = index + 1;
            end
        end
        first = 0;
        for (index = 0; index <= name.len(); index = index + 1) begin
            if (index == name.len() || name[index] == ".") begin
                name_parts.push_back(name.substr(first, index - 1));
                first = index + 1;
            end
        end
        names_wrapper = 1'b0;
        for (offset = 0; offset + name_parts.size() <= path_parts.size(); offset = offset + 1) begin
            found = 1'b1;
            for (index = 0; index < name_parts.size(); index = index + 1) begin
                part = path_parts[offset + index];
                if (part.len() < name_parts[index].len() ||
                    part.substr(part.len() - name_parts[index].len(), part.len() - 1) != name_parts[index])
                    found = 1'b0;
            end
            if (found)
                names_wrapper = 1'b1;
        end
    endfunction

    initial begin
        fault_planted = 1'b0;
        fault_row = 8'd0;
        fault_bit = 0;
        fault_value = 1'b0;
        fault_from_ns = 0.0;
        fault_to_ns = 1.0e18;

        // Look for each comma-separated wrapper name inside this macro's path
        fault_path = $sformatf("%m");
        if ($value$plusargs("memory_fault=%s", fault_list)) begin
            fault_start = 0;
            for (fault_index = 0; fault_index <= fault_list.len(); fault_index = fault_index + 1) begin
                if (fault_index == fault_list.len() || fault_list[fault_index] == ",") begin
                    if (fault_index > fault_start &&
                        names_wrapper(fault_path, fault_list.substr(fault_start, fault_index - 1)))
                        fault_planted = 1'b1;
                    fault_start = fault_index + 1;
                end
            end
        end

        // Read the stuck bit, its row and value, and the window in which it is present
        if (fault_planted) begin
            if ($value$plusargs("memory_fault_row=%d", fault_number))
                fault_row = fault_number % 256;
            if ($value$plusargs("memory_fault_bit=%d", fault_number))
                fault_bit = fault_number % 128;
            if ($value$plusargs("memory_fault_value=%d", fault_number))
                fault_value = fault_number[0];
            void'($value$plusargs("memory_fault_from_ns=%f", fault_from_ns));
            void'($value$plusargs("memory_fault_to_ns=%f", fault_to_ns));
            $display("[%0t] %m: bit %0d of row %0d stuck at %0d from %0.0f ns to %0.0f ns", $time,
                     fault_bit, fault_row, fault_value, fault_from_ns, fault_to_ns);
        end
    end

    // Write without a mask, read the old word
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
            for (row = 0; row < 256; row = row + 1) begin
                mem[row] <= {128{1'bx}};
            end
        end
        if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
            read_word = mem[addr_in];
            if (fault_planted && addr_in == fault_row && $realtime >= fault_from_ns && $realtime < fault_to_ns)
                read_word[fault_bit] = fault_value;
            rd_out <= read_word;
        end else if (ce_in !== 1'b0) begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
