// Hits and handshake times of one crossing, as accepted at the lane inputs

class tcc_crossing_record;

    typedef struct {
        int        lane;
        int        region;
        int        channel;
        int        raw_energy;
        int        raw_time;
        int        options;
        bit [31:0] calibration[2];
        longint    accept_cycle;
    } hit_record_t;

    int          number;
    hit_record_t hits[$];
    bit          started[2];
    bit          ended[2];
    longint      first_cycle[2];
    longint      marker_cycle[2];

    function new(int crossing_number);
        number = crossing_number;
        for (int lane = 0; lane < 2; lane++) begin
            started[lane] = 0;
            ended[lane] = 0;
            first_cycle[lane] = 0;
            marker_cycle[lane] = 0;
        end
    endfunction

    function bit complete();
        return ended[0] && ended[1];
    endfunction

    function longint earliest_start();
        if (!started[0])
            return first_cycle[1];
        if (!started[1])
            return first_cycle[0];
        return (first_cycle[0] < first_cycle[1]) ? first_cycle[0] : first_cycle[1];
    endfunction

endclass
