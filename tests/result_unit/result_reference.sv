// Reference arithmetic of the result path, typed in from the interface document

package result_reference;

    localparam int ANGLES [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                   652, 326, 163, 81, 41, 20, 10, 5};

    function automatic longint wrap28(longint value);
        longint low;
        low = value & 64'h0FFF_FFFF;
        return (low >= 64'h0800_0000) ? low - 64'h1000_0000 : low;
    endfunction

    function automatic logic [15:0] phase_of(logic signed [25:0] in_i, logic signed [25:0] in_q);
        longint x;
        longint y;
        longint z;
        longint next_x;
        longint next_y;
        if (in_i < 0) begin
            x = -longint'(in_i);
            y = -longint'(in_q);
            z = 64'd524288;
        end else begin
            x = longint'(in_i);
            y = longint'(in_q);
            z = 0;
        end
        for (int i = 0; i < 16; i++) begin
            if (y >= 0) begin
                next_x = wrap28(x + (y >>> i));
                next_y = wrap28(y - (x >>> i));
                z = (z + longint'(ANGLES[i])) & 64'hFFFFF;
            end else begin
                next_x = wrap28(x - (y >>> i));
                next_y = wrap28(y + (x >>> i));
                z = (z - longint'(ANGLES[i])) & 64'hFFFFF;
            end
            x = next_x;
            y = next_y;
        end
        return 16'(((z + 8) & 64'hFFFFF) >> 4);
    endfunction

    function automatic longint magnitude(logic signed [25:0] in_i, logic signed [25:0] in_q);
        longint a;
        longint b;
        a = (in_i < 0) ? -longint'(in_i) : longint'(in_i);
        b = (in_q < 0) ? -longint'(in_q) : longint'(in_q);
        return (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    // Returns the new {valid, P} of one repeater
    function automatic logic [24:0] unwrapped(bit in_force, bit result_invalid, logic [24:0] stored,
                                              logic [15:0] phase);
        logic [15:0] delta;
        if (!in_force) begin
            return {1'b0, stored[23:0]};
        end else if (result_invalid || !stored[24]) begin
            return {!result_invalid, {8{phase[15]}}, phase};
        end
        delta = phase - stored[15:0];
        return {1'b1, stored[23:0] + {{8{delta[15]}}, delta}};
    endfunction

endpackage
