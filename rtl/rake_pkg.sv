// Receiver constants and shared tables

package rake_pkg;

  // Sizing
  localparam int LANES = 16;
  localparam int LANE_GROUP = 6;
  localparam int CHANNELS = 4;
  localparam int FINGERS = 32;
  localparam int FINGERS_PER_CHANNEL = 8;
  localparam int BINS = 16;

  // Code and pass geometry
  localparam int CODE_CHIPS = 511;
  localparam int CODE_SAMPLES = 1022;
  localparam int PASS_OUTPUTS = 1012;
  localparam int PASSES = (CODE_SAMPLES + LANES - 1) / LANES;
  localparam int LANE_SUM_BITS = 26;

  // Complex sample
  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
  } cplx16_t;

  // Maximal-length sequence of x^9 + x^4 + 1, seed all ones
  function automatic logic [CODE_CHIPS-1:0] mseq_table();
    logic [8:0] state;
    logic [CODE_CHIPS-1:0] table_bits;
    state = 9'h1ff;
    for (int k = 0; k < CODE_CHIPS; k++) begin
      table_bits[k] = state[0];
      state = {state[0] ^ state[4], state[8:1]};
    end
    return table_bits;
  endfunction

  localparam logic [CODE_CHIPS-1:0] MSEQ = mseq_table();

  // Code bit of a sample index in 0..1021
  function automatic logic code_bit(input logic [9:0] sample_index);
    return MSEQ[sample_index[9:1]];
  endfunction

  // Quarter-wave sine, round(16383 * sin(2*pi*(i + 0.5) / 256))
  function automatic logic [13:0] sin_quarter(input logic [5:0] index);
    case (index)
      6'd0: return 14'd201;
      6'd1: return 14'd603;
      6'd2: return 14'd1005;
      6'd3: return 14'd1406;
      6'd4: return 14'd1806;
      6'd5: return 14'd2205;
      6'd6: return 14'd2603;
      6'd7: return 14'd2999;
      6'd8: return 14'd3393;
      6'd9: return 14'd3785;
      6'd10: return 14'd4175;
      6'd11: return 14'd4563;
      6'd12: return 14'd4948;
      6'd13: return 14'd5330;
      6'd14: return 14'd5708;
      6'd15: return 14'd6083;
      6'd16: return 14'd6455;
      6'd17: return 14'd6822;
      6'd18: return 14'd7186;
      6'd19: return 14'd7545;
      6'd20: return 14'd7900;
      6'd21: return 14'd8249;
      6'd22: return 14'd8594;
      6'd23: return 14'd8934;
      6'd24: return 14'd9268;
      6'd25: return 14'd9597;
      6'd26: return 14'd9920;
      6'd27: return 14'd10237;
      6'd28: return 14'd10548;
      6'd29: return 14'd10852;
      6'd30: return 14'd11150;
      6'd31: return 14'd11441;
      6'd32: return 14'd11726;
      6'd33: return 14'd12003;
      6'd34: return 14'd12273;
      6'd35: return 14'd12536;
      6'd36: return 14'd12791;
      6'd37: return 14'd13038;
      6'd38: return 14'd13278;
      6'd39: return 14'd13509;
      6'd40: return 14'd13733;
      6'd41: return 14'd13948;
      6'd42: return 14'd14154;
      6'd43: return 14'd14353;
      6'd44: return 14'd14542;
      6'd45: return 14'd14723;
      6'd46: return 14'd14895;
      6'd47: return 14'd15058;
      6'd48: return 14'd15212;
      6'd49: return 14'd15356;
      6'd50: return 14'd15492;
      6'd51: return 14'd15618;
      6'd52: return 14'd15735;
      6'd53: return 14'd15842;
      6'd54: return 14'd15940;
      6'd55: return 14'd16028;
      6'd56: return 14'd16106;
      6'd57: return 14'd16175;
      6'd58: return 14'd16234;
      6'd59: return 14'd16283;
      6'd60: return 14'd16323;
      6'd61: return 14'd16352;
      6'd62: return 14'd16372;
      default: return 14'd16382;
    endcase
  endfunction

  // Sine of an 8-bit phase, full wave from the quarter table
  function automatic logic signed [15:0] sin_lut(input logic [7:0] phase);
    logic [5:0] index;
    logic [13:0] magnitude;
    index = phase[6] ? ~phase[5:0] : phase[5:0];
    magnitude = sin_quarter(index);
    return phase[7] ? -$signed({2'b00, magnitude}) : $signed({2'b00, magnitude});
  endfunction

  // Cosine of an 8-bit phase
  function automatic logic signed [15:0] cos_lut(input logic [7:0] phase);
    return sin_lut(phase + 8'd64);
  endfunction

  // Clamp to 16 bits
  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) return 16'sd32767;
    if (value < -36'sd32768) return -16'sd32768;
    return value[15:0];
  endfunction

endpackage
