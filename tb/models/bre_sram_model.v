module bre_sram_model #(
    parameter WIDTH = 48
) (
    input A_CLK,
    input A_MEN,
    input A_WEN,
    input A_REN,
    input [7:0] A_ADDR,
    input [WIDTH-1:0] A_DIN,
    output [WIDTH-1:0] A_DOUT,
    input [WIDTH-1:0] A_BM,
    input A_BIST_CLK,
    input A_BIST_EN,
    input A_BIST_MEN,
    input A_BIST_WEN,
    input A_BIST_REN,
    input [7:0] A_BIST_ADDR,
    input [WIDTH-1:0] A_BIST_DIN,
    input [WIDTH-1:0] A_BIST_BM
);

    reg [WIDTH-1:0] memory [0:255];
    reg [WIDTH-1:0] read_data;

    assign A_DOUT = read_data;

    // PLANTED FAULT
    // +sram_fault=PART selects every instance whose path contains PART, +fault_kind=stuck|short.
    // A second fault may be planted with +sram_fault2=PART and +fault_kind2, +fault_bit2 and so on.
    integer fault_kind;                 // 0 none, 1 stuck, 2 short
    integer fault_bit;
    integer fault_addr;                 // -1 for every word
    integer fault_value;
    string instance_path;
    string fault_part;
    string fault_name;

    function path_contains(input string path, input string part);
        integer i;
        begin
            path_contains = 0;
            if (part.len() > 0)
                for (i = 0; i + part.len() <= path.len(); i = i + 1)
                    if (path.substr(i, i + part.len() - 1) == part)
                        path_contains = 1;
        end
    endfunction

    function integer kind_code(input string kind);
        begin
            if (kind == "stuck")
                kind_code = 1;
            else if (kind == "short")
                kind_code = 2;
            else
                kind_code = 0;
        end
    endfunction

    initial begin
        fault_kind = 0;
        fault_bit = 5;
        fault_addr = -1;
        fault_value = 1;
        instance_path = $sformatf("%m");
        if ($test$plusargs("sram_list"))
            $display("SRAM %s", instance_path);
        fault_name = "";
        if ($value$plusargs("sram_fault=%s", fault_part) && path_contains(instance_path, fault_part)) begin
            fault_name = "stuck";
            void'($value$plusargs("fault_kind=%s", fault_name));
            void'($value$plusargs("fault_bit=%d", fault_bit));
            void'($value$plusargs("fault_addr=%d", fault_addr));
            void'($value$plusargs("fault_value=%d", fault_value));
            fault_kind = kind_code(fault_name);
        end
        else if ($value$plusargs("sram_fault2=%s", fault_part) && path_contains(instance_path, fault_part)) begin
            fault_name = "short";
            void'($value$plusargs("fault_kind2=%s", fault_name));
            void'($value$plusargs("fault_bit2=%d", fault_bit));
            void'($value$plusargs("fault_addr2=%d", fault_addr));
            void'($value$plusargs("fault_value2=%d", fault_value));
            fault_kind = kind_code(fault_name);
        end
        if (fault_kind == 0 && fault_name != "")
            $error("%m: unknown fault kind %s", fault_name);
        if (fault_kind != 0) begin
            if (fault_bit < 0 || fault_bit > WIDTH - 1 - (fault_kind == 2))
                $error("%m: fault bit %0d out of range", fault_bit);
            $display("SRAM %s holds a planted %s fault at bit %0d, word %0d", instance_path, fault_name, fault_bit, fault_addr);
        end
    end

    function fault_word(input [7:0] address);
        fault_word = fault_kind != 0 && (fault_addr < 0 || fault_addr == {24'd0, address});
    endfunction

    // Two shorted bit lines store the wired AND of their data.
    function [WIDTH-1:0] stored_word(input [WIDTH-1:0] word, input [7:0] address);
        reg both;
        begin
            stored_word = word;
            if (fault_kind == 2 && fault_word(address)) begin
                both = word[fault_bit] & word[fault_bit + 1];
                stored_word[fault_bit] = both;
                stored_word[fault_bit + 1] = both;
            end
        end
    endfunction

    function [WIDTH-1:0] sensed_word(input [WIDTH-1:0] word, input [7:0] address);
        begin
            sensed_word = word;
            if (fault_kind == 1 && fault_word(address))
                sensed_word[fault_bit] = fault_value[0];
        end
    endfunction

    // FUNCTIONAL PORT
    always @(posedge A_CLK) begin : functional_port
        reg [WIDTH-1:0] word;
        if (!A_BIST_EN && A_MEN) begin
            if (A_WEN) begin
                word = stored_word((memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM), A_ADDR);
                memory[A_ADDR] <= word;
                if (A_REN)
                    read_data <= sensed_word(word, A_ADDR);
            end
            else if (A_REN)
                read_data <= sensed_word(memory[A_ADDR], A_ADDR);
        end
    end

    // BIST PORT
    always @(posedge A_BIST_CLK) begin : bist_port
        reg [WIDTH-1:0] word;
        if (A_BIST_EN && A_BIST_MEN) begin
            if (A_BIST_WEN) begin
                word = stored_word((memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM), A_BIST_ADDR);
                memory[A_BIST_ADDR] <= word;
                if (A_BIST_REN)
                    read_data <= sensed_word(word, A_BIST_ADDR);
            end
            else if (A_BIST_REN)
                read_data <= sensed_word(memory[A_BIST_ADDR], A_BIST_ADDR);
        end
    end

    // BIST ENABLE RULE
    // The datasheet forbids any read or write in the cycle before and the cycle after a change of A_BIST_EN.
    reg checked;
    reg bist_en_before;
    reg access_before;
    wire access_now = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));

    initial checked = 0;

    always @(posedge A_CLK or posedge A_BIST_CLK) begin
        if (checked === 1'b1 && A_BIST_EN !== bist_en_before) begin
            if (access_now === 1'b1)
                $error("access in the cycle after A_BIST_EN changed to %b", A_BIST_EN);
            else if (access_before === 1'b1)
                $error("access in the cycle before A_BIST_EN changed to %b", A_BIST_EN);
        end
        checked <= A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1;
        bist_en_before <= A_BIST_EN;
        access_before <= access_now;
    end

endmodule
