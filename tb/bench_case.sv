class bench_case;

    string name;
    bit [31:0] meta[6];
    bit [31:0] writes[$];
    bit [47:0] samples[$];
    bit [127:0] records[$];
    bit [15:0] last_set[$];
    int close_index[$];

    function int sample_count();
        return meta[0];
    endfunction

    function int record_count();
        return meta[1];
    endfunction

    function int end_mode();
        return meta[3];
    endfunction

    // last window sample of every bunch, from the voted markers
    function void find_windows();
        bit open = 1'b0;
        int marker = 0;
        int votes;

        close_index.delete();
        for (int i = 0; i < samples.size(); i++) begin
            votes = int'(samples[i][46]) + int'(samples[i][30]) + int'(samples[i][14]);
            if (open && i - marker - 8 > 255) begin
                close_index.push_back(marker + 263);
                open = 1'b0;
            end
            if (votes >= 2) begin
                if (!open) begin
                    open = 1'b1;
                    marker = i;
                end
                else if (i - marker > 8) begin
                    close_index.push_back(i - 1);
                    marker = i;
                end
            end
        end
        if (open)
            close_index.push_back(end_mode() == 0 ? marker + 263 : -1);
    endfunction

    // accepted markers, as sample indices
    function void markers(ref int found[$]);
        bit open = 1'b0;
        int marker = 0;
        int votes;

        found.delete();
        for (int i = 0; i < samples.size(); i++) begin
            votes = int'(samples[i][46]) + int'(samples[i][30]) + int'(samples[i][14]);
            if (open && i - marker - 8 > 255)
                open = 1'b0;
            if (votes >= 2 && (!open || i - marker > 8)) begin
                open = 1'b1;
                marker = i;
                found.push_back(i);
            end
        end
    endfunction

endclass
