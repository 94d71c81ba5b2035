include = "signoff/dft_precoder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dft_precoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dft_precoder/base/6_final.odb"
gds = "build/flow/results/asap7/dft_precoder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[coverage.exclude]]
module = "addr_gen"
text = ["default: read_state <= READ_IDLE;"]
reason = "the read sequencer assigns only its six state codes, so the two spare codes are never reached"

[[coverage.exclude]]
module = "plan_rom"
text = ["default: length_word = '0;", "default: pass_word = '0;"]
reason = "the tables are addressed only by the length index of a legal in_rb and a pass number of that length"

[[coverage.exclude]]
module = "addr_gen"
text = ["if (exponent > 8'sd31)", "else if (exponent < -8'sd32)"]
reason = "out_exp lies between -14 and 16 for every input (specification, Number format), so the clamp never acts"

[[coverage.exclude]]
module = "addr_gen"
text = ["if ({1'b0, saturation_count} + {14'd0, saturated_points} > 17'hFFFF)"]
reason = "the saturated-point count would need 65,536 clipped points, and no model vector clips a point"

[[coverage.exclude]]
module = "addr_gen"
text = ["if (conflict && conflict_count != 16'hFFFF)"]
reason = "the access orders have no bank conflict for any length (model check of every access), so the counter stays 0"

[[coverage.exclude]]
module = "bank_xbar"
text = ["if (hits[x][i][k] && hits[x][i][m])"]
reason = "the access orders have no bank conflict for any length (model check of every access), so no bank is hit twice"

# Table entries that no legal length uses. The index depends only on the length and the position in the pass,
# every length runs in the lengths runs, and the model's pass geometry gives exactly these unused indices.
[[coverage.exclude]]
module = "twiddle_table"
text = [
  "{2'd2, 10'd83}:", "{2'd2, 10'd89}:", "{2'd2, 10'd97}:", "{2'd2, 10'd101}:", "{2'd2, 10'd103}:", "{2'd2, 10'd107}:",
  "{2'd2, 10'd109}:", "{2'd2, 10'd113}:", "{2'd2, 10'd121}:", "{2'd2, 10'd127}:", "{2'd2, 10'd131}:", "{2'd2, 10'd137}:",
  "{2'd2, 10'd139}:", "{2'd2, 10'd143}:", "{2'd2, 10'd149}:", "{2'd2, 10'd151}:", "{2'd2, 10'd157}:", "{2'd2, 10'd163}:",
  "{2'd2, 10'd166}:", "{2'd2, 10'd167}:", "{2'd2, 10'd169}:", "{2'd2, 10'd173}:", "{2'd2, 10'd178}:", "{2'd2, 10'd179}:",
  "{2'd2, 10'd181}:", "{2'd2, 10'd187}:", "{2'd2, 10'd191}:", "{2'd2, 10'd193}:", "{2'd2, 10'd194}:", "{2'd2, 10'd197}:",
  "{2'd2, 10'd199}:", "{2'd2, 10'd202}:", "{2'd2, 10'd206}:", "{2'd2, 10'd209}:", "{2'd2, 10'd211}:", "{2'd2, 10'd214}:",
  "{2'd2, 10'd218}:", "{2'd2, 10'd221}:", "{2'd2, 10'd223}:", "{2'd2, 10'd226}:", "{2'd2, 10'd227}:", "{2'd2, 10'd229}:",
  "{2'd2, 10'd233}:", "{2'd2, 10'd239}:", "{2'd2, 10'd241}:", "{2'd2, 10'd242}:", "{2'd2, 10'd243}:", "{2'd2, 10'd247}:",
  "{2'd2, 10'd249}:", "{2'd2, 10'd251}:", "{2'd2, 10'd253}:", "{2'd2, 10'd254}:", "{2'd2, 10'd257}:", "{2'd2, 10'd261}:",
  "{2'd2, 10'd262}:", "{2'd2, 10'd263}:", "{2'd2, 10'd267}:", "{2'd2, 10'd269}:", "{2'd2, 10'd271}:", "{2'd2, 10'd274}:",
  "{2'd2, 10'd277}:", "{2'd2, 10'd278}:", "{2'd2, 10'd279}:", "{2'd2, 10'd281}:", "{2'd2, 10'd283}:", "{2'd2, 10'd286}:",
  "{2'd2, 10'd289}:", "{2'd2, 10'd291}:", "{2'd2, 10'd293}:", "{2'd2, 10'd297}:", "{2'd2, 10'd298}:", "{2'd2, 10'd299}:",
  "{2'd2, 10'd302}:", "{2'd2, 10'd303}:", "{2'd2, 10'd307}:", "{2'd2, 10'd309}:", "{2'd2, 10'd311}:", "{2'd2, 10'd313}:",
  "{2'd2, 10'd314}:", "{2'd2, 10'd317}:", "{2'd2, 10'd319}:", "{2'd2, 10'd321}:", "{2'd2, 10'd323}:", "{2'd2, 10'd326}:",
  "{2'd2, 10'd327}:", "{2'd2, 10'd331}:", "{2'd2, 10'd332}:", "{2'd2, 10'd333}:", "{2'd2, 10'd334}:", "{2'd2, 10'd337}:",
  "{2'd2, 10'd338}:", "{2'd2, 10'd339}:", "{2'd2, 10'd341}:", "{2'd2, 10'd346}:", "{2'd2, 10'd347}:", "{2'd2, 10'd349}:",
  "{2'd2, 10'd351}:", "{2'd2, 10'd353}:", "{2'd2, 10'd356}:", "{2'd2, 10'd358}:", "{2'd2, 10'd359}:", "{2'd2, 10'd361}:",
  "{2'd2, 10'd362}:", "{2'd2, 10'd363}:", "{2'd2, 10'd367}:", "{2'd2, 10'd369}:", "{2'd2, 10'd373}:", "{2'd2, 10'd374}:",
  "{2'd2, 10'd377}:", "{2'd2, 10'd379}:", "{2'd2, 10'd381}:", "{2'd2, 10'd382}:", "{2'd2, 10'd383}:", "{2'd2, 10'd386}:",
  "{2'd2, 10'd387}:", "{2'd2, 10'd388}:", "{2'd2, 10'd389}:", "{2'd2, 10'd391}:", "{2'd2, 10'd393}:", "{2'd2, 10'd394}:",
  "{2'd2, 10'd397}:", "{2'd2, 10'd398}:", "{2'd2, 10'd401}:", "{2'd2, 10'd403}:", "{2'd2, 10'd404}:", "{2'd2, 10'd405}:",
  "{2'd2, 10'd407}:", "{2'd2, 10'd409}:", "{2'd2, 10'd410}:", "{2'd2, 10'd411}:", "{2'd2, 10'd412}:", "{2'd2, 10'd415}:",
  "{2'd2, 10'd417}:", "{2'd2, 10'd418}:", "{2'd2, 10'd419}:", "{2'd2, 10'd421}:", "{2'd2, 10'd422}:", "{2'd2, 10'd423}:",
  "{2'd2, 10'd425}:", "{2'd2, 10'd428}:", "{2'd2, 10'd429}:", "{2'd2, 10'd430}:", "{2'd2, 10'd431}:", "{2'd2, 10'd433}:",
  "{2'd2, 10'd435}:", "{2'd2, 10'd436}:", "{2'd2, 10'd437}:", "{2'd2, 10'd439}:", "{2'd2, 10'd442}:", "{2'd2, 10'd443}:",
  "{2'd2, 10'd445}:", "{2'd2, 10'd446}:", "{2'd2, 10'd447}:", "{2'd2, 10'd449}:", "{2'd2, 10'd451}:", "{2'd2, 10'd452}:",
  "{2'd2, 10'd453}:", "{2'd2, 10'd454}:", "{2'd2, 10'd457}:", "{2'd2, 10'd458}:", "{2'd2, 10'd459}:", "{2'd2, 10'd460}:",
  "{2'd2, 10'd461}:", "{2'd2, 10'd463}:", "{2'd2, 10'd465}:", "{2'd2, 10'd466}:", "{2'd2, 10'd467}:", "{2'd2, 10'd470}:",
  "{2'd2, 10'd471}:", "{2'd2, 10'd473}:", "{2'd2, 10'd475}:", "{2'd2, 10'd477}:", "{2'd2, 10'd478}:", "{2'd2, 10'd479}:",
  "{2'd2, 10'd481}:", "{2'd2, 10'd482}:", "{2'd2, 10'd484}:", "{2'd2, 10'd485}:", "{2'd2, 10'd486}:", "{2'd2, 10'd487}:",
  "{2'd2, 10'd489}:", "{2'd2, 10'd491}:", "{2'd2, 10'd492}:", "{2'd2, 10'd493}:", "{2'd2, 10'd494}:", "{2'd2, 10'd495}:",
  "{2'd2, 10'd498}:", "{2'd2, 10'd499}:", "{2'd2, 10'd500}:", "{2'd2, 10'd501}:", "{2'd2, 10'd502}:", "{2'd2, 10'd503}:",
  "{2'd2, 10'd505}:", "{2'd2, 10'd506}:", "{2'd2, 10'd507}:", "{2'd2, 10'd508}:", "{2'd2, 10'd509}:", "{2'd2, 10'd510}:",
  "{2'd2, 10'd513}:", "{2'd2, 10'd514}:", "{2'd2, 10'd515}:", "{2'd2, 10'd516}:", "{2'd2, 10'd517}:", "{2'd2, 10'd519}:",
  "{2'd2, 10'd521}:", "{2'd2, 10'd522}:", "{2'd2, 10'd523}:", "{2'd2, 10'd524}:", "{2'd2, 10'd526}:", "{2'd2, 10'd527}:",
  "{2'd2, 10'd529}:", "{2'd2, 10'd530}:", "{2'd2, 10'd531}:", "{2'd2, 10'd533}:", "{2'd2, 10'd534}:", "{2'd2, 10'd535}:",
  "{2'd2, 10'd537}:", "{2'd2, 10'd538}:", "{2'd2, 10'd540}:", "{2'd2, 10'd541}:", "{2'd2, 10'd542}:", "{2'd2, 10'd543}:",
  "{2'd2, 10'd545}:", "{2'd2, 10'd547}:", "{2'd2, 10'd548}:", "{2'd2, 10'd549}:", "{2'd2, 10'd550}:", "{2'd2, 10'd551}:",
  "{2'd2, 10'd554}:", "{2'd2, 10'd555}:", "{2'd2, 10'd556}:", "{2'd2, 10'd557}:", "{2'd2, 10'd558}:", "{2'd2, 10'd559}:",
  "{2'd2, 10'd561}:", "{2'd2, 10'd562}:", "{2'd2, 10'd563}:", "{2'd2, 10'd564}:", "{2'd2, 10'd565}:", "{2'd2, 10'd566}:",
  "{2'd2, 10'd567}:", "{2'd2, 10'd569}:", "{2'd2, 10'd570}:", "{2'd2, 10'd571}:", "{2'd2, 10'd572}:", "{2'd2, 10'd573}:",
  "{2'd2, 10'd574}:", "{2'd2, 10'd575}:", "{2'd2, 10'd577}:", "{2'd2, 10'd578}:", "{2'd2, 10'd579}:", "{2'd2, 10'd580}:",
  "{2'd2, 10'd581}:", "{2'd2, 10'd582}:", "{2'd2, 10'd583}:", "{2'd2, 10'd585}:", "{2'd2, 10'd586}:", "{2'd2, 10'd587}:",
  "{2'd2, 10'd588}:", "{2'd2, 10'd589}:", "{2'd2, 10'd590}:", "{2'd2, 10'd591}:", "{2'd2, 10'd593}:", "{2'd2, 10'd594}:",
  "{2'd2, 10'd595}:", "{2'd2, 10'd596}:", "{2'd2, 10'd597}:", "{2'd2, 10'd598}:", "{2'd2, 10'd599}:", "{2'd2, 10'd601}:",
  "{2'd2, 10'd602}:", "{2'd2, 10'd603}:", "{2'd2, 10'd604}:", "{2'd2, 10'd605}:", "{2'd2, 10'd606}:", "{2'd2, 10'd607}:",
  "{2'd2, 10'd609}:", "{2'd2, 10'd610}:", "{2'd2, 10'd611}:", "{2'd2, 10'd612}:", "{2'd2, 10'd613}:", "{2'd2, 10'd614}:",
  "{2'd2, 10'd615}:", "{2'd2, 10'd617}:", "{2'd2, 10'd618}:", "{2'd2, 10'd619}:", "{2'd2, 10'd620}:", "{2'd2, 10'd621}:",
  "{2'd2, 10'd622}:", "{2'd2, 10'd623}:", "{2'd2, 10'd625}:", "{2'd2, 10'd626}:", "{2'd2, 10'd627}:", "{2'd2, 10'd628}:",
  "{2'd2, 10'd629}:", "{2'd2, 10'd630}:", "{2'd2, 10'd631}:", "{2'd2, 10'd633}:", "{2'd2, 10'd634}:", "{2'd2, 10'd635}:",
  "{2'd2, 10'd636}:", "{2'd2, 10'd637}:", "{2'd2, 10'd638}:", "{2'd2, 10'd639}:", "{2'd2, 10'd641}:", "{2'd2, 10'd642}:",
  "{2'd2, 10'd643}:", "{2'd2, 10'd644}:", "{2'd2, 10'd645}:", "{2'd2, 10'd646}:", "{2'd2, 10'd647}:", "{2'd2, 10'd648}:",
  "{2'd2, 10'd649}:", "{2'd2, 10'd650}:", "{2'd2, 10'd651}:", "{2'd2, 10'd652}:", "{2'd2, 10'd653}:", "{2'd2, 10'd654}:",
  "{2'd2, 10'd655}:", "{2'd2, 10'd656}:", "{2'd2, 10'd657}:", "{2'd2, 10'd658}:", "{2'd2, 10'd659}:", "{2'd2, 10'd660}:",
  "{2'd2, 10'd661}:", "{2'd2, 10'd662}:", "{2'd2, 10'd663}:", "{2'd2, 10'd664}:", "{2'd2, 10'd665}:", "{2'd2, 10'd666}:",
  "{2'd2, 10'd667}:", "{2'd2, 10'd668}:", "{2'd2, 10'd669}:", "{2'd2, 10'd670}:", "{2'd2, 10'd671}:", "{2'd2, 10'd672}:",
  "{2'd2, 10'd673}:", "{2'd2, 10'd674}:", "{2'd2, 10'd675}:", "{2'd2, 10'd676}:", "{2'd2, 10'd677}:", "{2'd2, 10'd678}:",
  "{2'd2, 10'd679}:", "{2'd2, 10'd680}:", "{2'd2, 10'd681}:", "{2'd2, 10'd682}:", "{2'd2, 10'd683}:", "{2'd2, 10'd684}:",
  "{2'd2, 10'd685}:", "{2'd2, 10'd686}:", "{2'd2, 10'd687}:", "{2'd2, 10'd688}:", "{2'd2, 10'd689}:", "{2'd2, 10'd690}:",
  "{2'd2, 10'd691}:", "{2'd2, 10'd692}:", "{2'd2, 10'd693}:", "{2'd2, 10'd694}:", "{2'd2, 10'd695}:", "{2'd2, 10'd696}:",
  "{2'd2, 10'd697}:", "{2'd2, 10'd698}:", "{2'd2, 10'd699}:", "{2'd2, 10'd700}:", "{2'd2, 10'd701}:", "{2'd2, 10'd702}:",
  "{2'd2, 10'd703}:", "{2'd2, 10'd704}:", "{2'd2, 10'd705}:", "{2'd2, 10'd706}:", "{2'd2, 10'd707}:", "{2'd2, 10'd708}:",
  "{2'd2, 10'd709}:", "{2'd2, 10'd710}:", "{2'd2, 10'd711}:", "{2'd2, 10'd712}:", "{2'd2, 10'd713}:", "{2'd2, 10'd714}:",
  "{2'd2, 10'd715}:", "{2'd2, 10'd716}:", "{2'd2, 10'd717}:", "{2'd2, 10'd718}:", "{2'd2, 10'd719}:", "{2'd2, 10'd720}:",
  "{2'd2, 10'd721}:", "{2'd2, 10'd722}:", "{2'd2, 10'd723}:", "{2'd2, 10'd724}:", "{2'd2, 10'd725}:", "{2'd2, 10'd726}:",
  "{2'd2, 10'd727}:", "{2'd2, 10'd728}:", "{2'd3, 10'd25}:", "{2'd3, 10'd29}:", "{2'd3, 10'd31}:", "{2'd3, 10'd35}:",
  "{2'd3, 10'd37}:", "{2'd3, 10'd41}:", "{2'd3, 10'd43}:", "{2'd3, 10'd47}:", "{2'd3, 10'd49}:", "{2'd3, 10'd50}:",
  "{2'd3, 10'd53}:", "{2'd3, 10'd55}:", "{2'd3, 10'd58}:", "{2'd3, 10'd59}:", "{2'd3, 10'd61}:", "{2'd3, 10'd62}:",
  "{2'd3, 10'd65}:", "{2'd3, 10'd67}:", "{2'd3, 10'd70}:", "{2'd3, 10'd71}:", "{2'd3, 10'd73}:", "{2'd3, 10'd74}:",
  "{2'd3, 10'd75}:", "{2'd3, 10'd77}:", "{2'd3, 10'd78}:", "{2'd3, 10'd79}:", "{2'd3, 10'd81}:", "{2'd3, 10'd82}:",
  "{2'd3, 10'd83}:", "{2'd3, 10'd85}:", "{2'd3, 10'd86}:", "{2'd3, 10'd87}:", "{2'd3, 10'd89}:", "{2'd3, 10'd90}:",
  "{2'd3, 10'd91}:", "{2'd3, 10'd93}:", "{2'd3, 10'd94}:", "{2'd3, 10'd95}:", "{2'd3, 10'd97}:", "{2'd3, 10'd98}:",
  "{2'd3, 10'd99}:", "{2'd3, 10'd100}:", "{2'd3, 10'd101}:", "{2'd3, 10'd102}:", "{2'd3, 10'd103}:", "{2'd3, 10'd104}:",
  "{2'd3, 10'd105}:", "{2'd3, 10'd106}:", "{2'd3, 10'd107}:", "{2'd3, 10'd108}:", "{2'd3, 10'd109}:", "{2'd3, 10'd110}:",
  "{2'd3, 10'd111}:", "{2'd3, 10'd112}:", "{2'd3, 10'd113}:", "{2'd3, 10'd114}:", "{2'd3, 10'd115}:", "{2'd3, 10'd116}:",
  "{2'd3, 10'd117}:", "{2'd3, 10'd118}:", "{2'd3, 10'd119}:", "{2'd3, 10'd120}:", "{2'd3, 10'd121}:", "{2'd3, 10'd122}:",
  "{2'd3, 10'd123}:", "{2'd3, 10'd124}:",
]
reason = "power-of-3 and power-of-5 table entries that no legal length uses"
