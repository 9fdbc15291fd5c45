// Queue register file model

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // Stuck-at fault for BIST tests, planted only in the instances that +memory_fault names
    reg          fault_planted;
    reg [6:0]    fault_row;
    integer      fault_bit;
    reg          fault_value;
    real         fault_from_ns;
    real         fault_to_ns;
    reg [63:0]   read_word;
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
        fault_row = 7'd0;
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
                fault_row = fault_number % 128;
            if ($value$plusargs("memory_fault_bit=%d", fault_number))
                fault_bit = fault_number % 64;
            if ($value$plusargs("memory_fault_value=%d", fault_number))
                fault_value = fault_number[0];
            void'($value$plusargs("memory_fault_from_ns=%f", fault_from_ns));
            void'($value$plusargs("memory_fault_to_ns=%f", fault_to_ns));
            $display("[%0t] %m: bit %0d of row %0d stuck at %0d from %0.0f ns to %0.0f ns", $time,
                     fault_bit, fault_row, fault_value, fault_from_ns, fault_to_ns);
        end
    end

    // Write the bits selected by the mask
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read data is undefined after a cycle without a read, so that a
    // design relying on the output holding its last value fails here.
    always @(posedge rclk) begin
        if (ren_in) begin
            read_word = mem[raddr_in];
            if (fault_planted && raddr_in == fault_row && $realtime >= fault_from_ns && $realtime < fault_to_ns)
                read_word[fault_bit] = fault_value;
            rdata_out <= read_word;
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
