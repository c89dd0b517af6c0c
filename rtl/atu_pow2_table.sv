// Table of E(n) = round(65536 * 2^(-n/64)), rounded half up, and of the
// step E(n) - E(n+1) to the next entry. E(64) = 32768 closes the last step.
module atu_pow2_table (
  input  logic [5:0]  index,
  output logic [16:0] level,
  output logic [9:0]  slope
);

  always_comb begin
    case (index)
      6'd0: level = 17'd65536;
      6'd1: level = 17'd64830;
      6'd2: level = 17'd64132;
      6'd3: level = 17'd63441;
      6'd4: level = 17'd62757;
      6'd5: level = 17'd62081;
      6'd6: level = 17'd61413;
      6'd7: level = 17'd60751;
      6'd8: level = 17'd60097;
      6'd9: level = 17'd59449;
      6'd10: level = 17'd58809;
      6'd11: level = 17'd58176;
      6'd12: level = 17'd57549;
      6'd13: level = 17'd56929;
      6'd14: level = 17'd56316;
      6'd15: level = 17'd55709;
      6'd16: level = 17'd55109;
      6'd17: level = 17'd54515;
      6'd18: level = 17'd53928;
      6'd19: level = 17'd53347;
      6'd20: level = 17'd52773;
      6'd21: level = 17'd52204;
      6'd22: level = 17'd51642;
      6'd23: level = 17'd51085;
      6'd24: level = 17'd50535;
      6'd25: level = 17'd49991;
      6'd26: level = 17'd49452;
      6'd27: level = 17'd48920;
      6'd28: level = 17'd48393;
      6'd29: level = 17'd47871;
      6'd30: level = 17'd47356;
      6'd31: level = 17'd46846;
      6'd32: level = 17'd46341;
      6'd33: level = 17'd45842;
      6'd34: level = 17'd45348;
      6'd35: level = 17'd44859;
      6'd36: level = 17'd44376;
      6'd37: level = 17'd43898;
      6'd38: level = 17'd43425;
      6'd39: level = 17'd42958;
      6'd40: level = 17'd42495;
      6'd41: level = 17'd42037;
      6'd42: level = 17'd41584;
      6'd43: level = 17'd41136;
      6'd44: level = 17'd40693;
      6'd45: level = 17'd40255;
      6'd46: level = 17'd39821;
      6'd47: level = 17'd39392;
      6'd48: level = 17'd38968;
      6'd49: level = 17'd38548;
      6'd50: level = 17'd38133;
      6'd51: level = 17'd37722;
      6'd52: level = 17'd37316;
      6'd53: level = 17'd36914;
      6'd54: level = 17'd36516;
      6'd55: level = 17'd36123;
      6'd56: level = 17'd35734;
      6'd57: level = 17'd35349;
      6'd58: level = 17'd34968;
      6'd59: level = 17'd34591;
      6'd60: level = 17'd34219;
      6'd61: level = 17'd33850;
      6'd62: level = 17'd33486;
      6'd63: level = 17'd33125;
    endcase
  end

  always_comb begin
    case (index)
      6'd0: slope = 10'd706;
      6'd1: slope = 10'd698;
      6'd2: slope = 10'd691;
      6'd3: slope = 10'd684;
      6'd4: slope = 10'd676;
      6'd5: slope = 10'd668;
      6'd6: slope = 10'd662;
      6'd7: slope = 10'd654;
      6'd8: slope = 10'd648;
      6'd9: slope = 10'd640;
      6'd10: slope = 10'd633;
      6'd11: slope = 10'd627;
      6'd12: slope = 10'd620;
      6'd13: slope = 10'd613;
      6'd14: slope = 10'd607;
      6'd15: slope = 10'd600;
      6'd16: slope = 10'd594;
      6'd17: slope = 10'd587;
      6'd18: slope = 10'd581;
      6'd19: slope = 10'd574;
      6'd20: slope = 10'd569;
      6'd21: slope = 10'd562;
      6'd22: slope = 10'd557;
      6'd23: slope = 10'd550;
      6'd24: slope = 10'd544;
      6'd25: slope = 10'd539;
      6'd26: slope = 10'd532;
      6'd27: slope = 10'd527;
      6'd28: slope = 10'd522;
      6'd29: slope = 10'd515;
      6'd30: slope = 10'd510;
      6'd31: slope = 10'd505;
      6'd32: slope = 10'd499;
      6'd33: slope = 10'd494;
      6'd34: slope = 10'd489;
      6'd35: slope = 10'd483;
      6'd36: slope = 10'd478;
      6'd37: slope = 10'd473;
      6'd38: slope = 10'd467;
      6'd39: slope = 10'd463;
      6'd40: slope = 10'd458;
      6'd41: slope = 10'd453;
      6'd42: slope = 10'd448;
      6'd43: slope = 10'd443;
      6'd44: slope = 10'd438;
      6'd45: slope = 10'd434;
      6'd46: slope = 10'd429;
      6'd47: slope = 10'd424;
      6'd48: slope = 10'd420;
      6'd49: slope = 10'd415;
      6'd50: slope = 10'd411;
      6'd51: slope = 10'd406;
      6'd52: slope = 10'd402;
      6'd53: slope = 10'd398;
      6'd54: slope = 10'd393;
      6'd55: slope = 10'd389;
      6'd56: slope = 10'd385;
      6'd57: slope = 10'd381;
      6'd58: slope = 10'd377;
      6'd59: slope = 10'd372;
      6'd60: slope = 10'd369;
      6'd61: slope = 10'd364;
      6'd62: slope = 10'd361;
      6'd63: slope = 10'd357;
    endcase
  end

endmodule
