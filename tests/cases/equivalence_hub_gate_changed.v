// Routed hub with _05343_ (drives hdr_ready) changed from NOR2 to NAND2: equivalence must fail
module rxv_hub (clk,
    hdr_ready,
    hdr_valid,
    queue_sleep,
    ring_clk,
    ring_rst_n,
    rst_n,
    scan_en,
    slice0_ready,
    slice0_valid,
    slice1_ready,
    slice1_valid,
    slice2_ready,
    slice2_valid,
    slice3_ready,
    slice3_valid,
    test_mode,
    hdr_data,
    queue_busy,
    ring_in,
    ring_out,
    scan_in,
    scan_out,
    slice0_data,
    slice1_data,
    slice2_data,
    slice3_data);
 input clk;
 output hdr_ready;
 input hdr_valid;
 input queue_sleep;
 input ring_clk;
 input ring_rst_n;
 input rst_n;
 input scan_en;
 input slice0_ready;
 output slice0_valid;
 input slice1_ready;
 output slice1_valid;
 input slice2_ready;
 output slice2_valid;
 input slice3_ready;
 output slice3_valid;
 input test_mode;
 input [127:0] hdr_data;
 output [3:0] queue_busy;
 input [47:0] ring_in;
 output [47:0] ring_out;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [127:0] slice0_data;
 output [127:0] slice1_data;
 output [127:0] slice2_data;
 output [127:0] slice3_data;

 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00004_;
 wire _00005_;
 wire _00006_;
 wire _00007_;
 wire _00008_;
 wire _00009_;
 wire _00010_;
 wire _00011_;
 wire _00012_;
 wire _00013_;
 wire _00014_;
 wire _00015_;
 wire _00016_;
 wire _00017_;
 wire _00018_;
 wire _00019_;
 wire _00020_;
 wire _00021_;
 wire _00022_;
 wire _00023_;
 wire _00024_;
 wire _00025_;
 wire _00026_;
 wire _00027_;
 wire _00028_;
 wire _00029_;
 wire _00030_;
 wire _00031_;
 wire _00032_;
 wire _00033_;
 wire _00034_;
 wire _00035_;
 wire _00036_;
 wire _00037_;
 wire _00038_;
 wire _00039_;
 wire _00040_;
 wire _00041_;
 wire _00042_;
 wire _00043_;
 wire _00044_;
 wire _00045_;
 wire _00046_;
 wire _00047_;
 wire _00048_;
 wire _00049_;
 wire _00050_;
 wire _00051_;
 wire _00052_;
 wire _00053_;
 wire _00054_;
 wire _00055_;
 wire _00056_;
 wire _00057_;
 wire _00058_;
 wire _00059_;
 wire _00060_;
 wire _00061_;
 wire _00062_;
 wire _00063_;
 wire _00064_;
 wire _00065_;
 wire _00066_;
 wire _00067_;
 wire _00068_;
 wire _00069_;
 wire _00070_;
 wire _00071_;
 wire _00072_;
 wire _00073_;
 wire _00074_;
 wire _00075_;
 wire _00076_;
 wire _00077_;
 wire _00078_;
 wire _00079_;
 wire _00080_;
 wire _00081_;
 wire _00082_;
 wire _00083_;
 wire _00084_;
 wire _00085_;
 wire _00086_;
 wire _00087_;
 wire _00088_;
 wire _00089_;
 wire _00090_;
 wire _00091_;
 wire _00092_;
 wire _00093_;
 wire _00094_;
 wire _00095_;
 wire _00096_;
 wire _00097_;
 wire _00098_;
 wire _00099_;
 wire _00100_;
 wire _00101_;
 wire _00102_;
 wire _00103_;
 wire _00104_;
 wire _00105_;
 wire _00106_;
 wire _00107_;
 wire _00108_;
 wire _00109_;
 wire _00110_;
 wire _00111_;
 wire _00112_;
 wire _00113_;
 wire _00114_;
 wire _00115_;
 wire _00116_;
 wire _00117_;
 wire _00118_;
 wire _00119_;
 wire _00120_;
 wire _00121_;
 wire _00122_;
 wire _00123_;
 wire _00124_;
 wire _00125_;
 wire _00126_;
 wire _00127_;
 wire _00128_;
 wire _00129_;
 wire _00130_;
 wire _00131_;
 wire _00132_;
 wire _00133_;
 wire _00134_;
 wire _00135_;
 wire _00136_;
 wire _00137_;
 wire _00138_;
 wire _00139_;
 wire _00140_;
 wire _00141_;
 wire _00142_;
 wire _00143_;
 wire _00144_;
 wire _00145_;
 wire _00146_;
 wire _00147_;
 wire _00148_;
 wire _00149_;
 wire _00150_;
 wire _00151_;
 wire _00152_;
 wire _00153_;
 wire _00154_;
 wire _00155_;
 wire _00156_;
 wire _00157_;
 wire _00158_;
 wire _00159_;
 wire _00160_;
 wire _00161_;
 wire _00162_;
 wire _00163_;
 wire _00164_;
 wire _00165_;
 wire _00166_;
 wire _00167_;
 wire _00168_;
 wire _00169_;
 wire _00170_;
 wire _00171_;
 wire _00172_;
 wire _00173_;
 wire _00174_;
 wire _00175_;
 wire _00176_;
 wire _00177_;
 wire _00178_;
 wire _00179_;
 wire _00180_;
 wire _00181_;
 wire _00182_;
 wire _00183_;
 wire _00184_;
 wire _00185_;
 wire _00186_;
 wire _00187_;
 wire _00188_;
 wire _00189_;
 wire _00190_;
 wire _00191_;
 wire _00192_;
 wire _00193_;
 wire _00194_;
 wire _00195_;
 wire _00196_;
 wire _00197_;
 wire _00198_;
 wire _00199_;
 wire _00200_;
 wire _00201_;
 wire _00202_;
 wire _00203_;
 wire _00204_;
 wire _00205_;
 wire _00206_;
 wire _00207_;
 wire _00208_;
 wire _00209_;
 wire _00210_;
 wire _00211_;
 wire _00212_;
 wire _00213_;
 wire _00214_;
 wire _00215_;
 wire _00216_;
 wire _00217_;
 wire _00218_;
 wire _00219_;
 wire _00220_;
 wire _00221_;
 wire _00222_;
 wire _00223_;
 wire _00224_;
 wire _00225_;
 wire _00226_;
 wire _00227_;
 wire _00228_;
 wire _00229_;
 wire _00230_;
 wire _00231_;
 wire _00232_;
 wire _00233_;
 wire _00234_;
 wire _00235_;
 wire _00236_;
 wire _00237_;
 wire _00238_;
 wire _00239_;
 wire _00240_;
 wire _00241_;
 wire _00242_;
 wire _00243_;
 wire _00244_;
 wire _00245_;
 wire _00246_;
 wire _00247_;
 wire _00248_;
 wire _00249_;
 wire _00250_;
 wire _00251_;
 wire _00252_;
 wire _00253_;
 wire _00254_;
 wire _00255_;
 wire _00256_;
 wire _00257_;
 wire _00258_;
 wire _00259_;
 wire _00260_;
 wire _00261_;
 wire _00262_;
 wire _00263_;
 wire _00264_;
 wire _00265_;
 wire _00266_;
 wire _00267_;
 wire _00268_;
 wire _00269_;
 wire _00270_;
 wire _00271_;
 wire _00272_;
 wire _00273_;
 wire _00274_;
 wire _00275_;
 wire _00276_;
 wire _00277_;
 wire _00278_;
 wire _00279_;
 wire _00280_;
 wire _00281_;
 wire _00282_;
 wire _00283_;
 wire _00284_;
 wire _00285_;
 wire _00286_;
 wire _00287_;
 wire _00288_;
 wire _00289_;
 wire _00290_;
 wire _00291_;
 wire _00292_;
 wire _00293_;
 wire _00294_;
 wire _00295_;
 wire _00296_;
 wire _00297_;
 wire _00298_;
 wire _00299_;
 wire _00300_;
 wire _00301_;
 wire _00302_;
 wire _00303_;
 wire _00304_;
 wire _00305_;
 wire _00306_;
 wire _00307_;
 wire _00308_;
 wire _00309_;
 wire _00310_;
 wire _00311_;
 wire _00312_;
 wire _00313_;
 wire _00314_;
 wire _00315_;
 wire _00316_;
 wire _00317_;
 wire _00318_;
 wire _00319_;
 wire _00320_;
 wire _00321_;
 wire _00322_;
 wire _00323_;
 wire _00324_;
 wire _00325_;
 wire _00326_;
 wire _00327_;
 wire _00328_;
 wire _00329_;
 wire _00330_;
 wire _00331_;
 wire _00332_;
 wire _00333_;
 wire _00334_;
 wire _00335_;
 wire _00336_;
 wire _00337_;
 wire _00338_;
 wire _00339_;
 wire _00340_;
 wire _00341_;
 wire _00342_;
 wire _00343_;
 wire _00344_;
 wire _00345_;
 wire _00346_;
 wire _00347_;
 wire _00348_;
 wire _00349_;
 wire _00350_;
 wire _00351_;
 wire _00352_;
 wire _00353_;
 wire _00354_;
 wire _00355_;
 wire _00356_;
 wire _00357_;
 wire _00358_;
 wire _00359_;
 wire _00360_;
 wire _00361_;
 wire _00362_;
 wire _00363_;
 wire _00364_;
 wire _00365_;
 wire _00366_;
 wire _00367_;
 wire _00368_;
 wire _00369_;
 wire _00370_;
 wire _00371_;
 wire _00372_;
 wire _00373_;
 wire _00374_;
 wire _00375_;
 wire _00376_;
 wire _00377_;
 wire _00378_;
 wire _00379_;
 wire _00380_;
 wire _00381_;
 wire _00382_;
 wire _00383_;
 wire _00384_;
 wire _00385_;
 wire _00386_;
 wire _00387_;
 wire _00388_;
 wire _00389_;
 wire _00390_;
 wire _00391_;
 wire _00392_;
 wire _00393_;
 wire _00394_;
 wire _00395_;
 wire _00396_;
 wire _00397_;
 wire _00398_;
 wire _00399_;
 wire _00400_;
 wire _00401_;
 wire _00402_;
 wire _00403_;
 wire _00404_;
 wire _00405_;
 wire _00406_;
 wire _00407_;
 wire _00408_;
 wire _00409_;
 wire _00410_;
 wire _00411_;
 wire _00412_;
 wire _00413_;
 wire _00414_;
 wire _00415_;
 wire _00416_;
 wire _00417_;
 wire _00418_;
 wire _00419_;
 wire _00420_;
 wire _00421_;
 wire _00422_;
 wire _00423_;
 wire _00424_;
 wire _00425_;
 wire _00426_;
 wire _00427_;
 wire _00428_;
 wire _00429_;
 wire _00430_;
 wire _00431_;
 wire _00432_;
 wire _00433_;
 wire _00434_;
 wire _00435_;
 wire _00436_;
 wire _00437_;
 wire _00438_;
 wire _00439_;
 wire _00440_;
 wire _00441_;
 wire _00442_;
 wire _00443_;
 wire _00444_;
 wire _00445_;
 wire _00446_;
 wire _00447_;
 wire _00448_;
 wire _00449_;
 wire _00450_;
 wire _00451_;
 wire _00452_;
 wire _00453_;
 wire _00454_;
 wire _00455_;
 wire _00456_;
 wire _00457_;
 wire _00458_;
 wire _00459_;
 wire _00460_;
 wire _00461_;
 wire _00462_;
 wire _00463_;
 wire _00464_;
 wire _00465_;
 wire _00466_;
 wire _00467_;
 wire _00468_;
 wire _00469_;
 wire _00470_;
 wire _00471_;
 wire _00472_;
 wire _00473_;
 wire _00474_;
 wire _00475_;
 wire _00476_;
 wire _00477_;
 wire _00478_;
 wire _00479_;
 wire _00480_;
 wire _00481_;
 wire _00482_;
 wire _00483_;
 wire _00484_;
 wire _00485_;
 wire _00486_;
 wire _00487_;
 wire _00488_;
 wire _00489_;
 wire _00490_;
 wire _00491_;
 wire _00492_;
 wire _00493_;
 wire _00494_;
 wire _00495_;
 wire _00496_;
 wire _00497_;
 wire _00498_;
 wire _00499_;
 wire _00500_;
 wire _00501_;
 wire _00502_;
 wire _00503_;
 wire _00504_;
 wire _00505_;
 wire _00506_;
 wire _00507_;
 wire _00508_;
 wire _00509_;
 wire _00510_;
 wire _00511_;
 wire _00512_;
 wire _00513_;
 wire _00514_;
 wire _00515_;
 wire _00516_;
 wire _00517_;
 wire _00518_;
 wire _00519_;
 wire _00520_;
 wire _00521_;
 wire _00522_;
 wire _00523_;
 wire _00524_;
 wire _00525_;
 wire _00526_;
 wire _00527_;
 wire _00528_;
 wire _00529_;
 wire _00530_;
 wire _00531_;
 wire _00532_;
 wire _00533_;
 wire _00534_;
 wire _00535_;
 wire _00536_;
 wire _00537_;
 wire _00538_;
 wire _00539_;
 wire _00540_;
 wire _00541_;
 wire _00542_;
 wire _00543_;
 wire _00544_;
 wire _00545_;
 wire _00546_;
 wire _00547_;
 wire _00548_;
 wire _00549_;
 wire _00550_;
 wire _00551_;
 wire _00552_;
 wire _00553_;
 wire _00554_;
 wire _00555_;
 wire _00556_;
 wire _00557_;
 wire _00558_;
 wire _00559_;
 wire _00560_;
 wire _00561_;
 wire _00562_;
 wire _00563_;
 wire _00564_;
 wire _00565_;
 wire _00566_;
 wire _00567_;
 wire _00568_;
 wire _00569_;
 wire _00570_;
 wire _00571_;
 wire _00572_;
 wire _00573_;
 wire _00574_;
 wire _00575_;
 wire _00576_;
 wire _00577_;
 wire _00578_;
 wire _00579_;
 wire _00580_;
 wire _00581_;
 wire _00582_;
 wire _00583_;
 wire _00584_;
 wire _00585_;
 wire _00586_;
 wire _00587_;
 wire _00588_;
 wire _00589_;
 wire _00590_;
 wire _00591_;
 wire _00592_;
 wire _00593_;
 wire _00594_;
 wire _00595_;
 wire _00596_;
 wire _00597_;
 wire _00598_;
 wire _00599_;
 wire _00600_;
 wire _00601_;
 wire _00602_;
 wire _00603_;
 wire _00604_;
 wire _00605_;
 wire _00606_;
 wire _00607_;
 wire _00608_;
 wire _00609_;
 wire _00610_;
 wire _00611_;
 wire _00612_;
 wire _00613_;
 wire _00614_;
 wire _00615_;
 wire _00616_;
 wire _00617_;
 wire _00618_;
 wire _00619_;
 wire _00620_;
 wire _00621_;
 wire _00622_;
 wire _00623_;
 wire _00624_;
 wire _00625_;
 wire _00626_;
 wire _00627_;
 wire _00628_;
 wire _00629_;
 wire _00630_;
 wire _00631_;
 wire _00632_;
 wire _00633_;
 wire _00634_;
 wire _00635_;
 wire _00636_;
 wire _00637_;
 wire _00638_;
 wire _00639_;
 wire _00640_;
 wire _00641_;
 wire _00642_;
 wire _00643_;
 wire _00644_;
 wire _00645_;
 wire _00646_;
 wire _00647_;
 wire _00648_;
 wire _00649_;
 wire _00650_;
 wire _00651_;
 wire _00652_;
 wire _00653_;
 wire _00654_;
 wire _00655_;
 wire _00656_;
 wire _00657_;
 wire _00658_;
 wire _00659_;
 wire _00660_;
 wire _00661_;
 wire _00662_;
 wire _00663_;
 wire _00664_;
 wire _00665_;
 wire _00666_;
 wire _00667_;
 wire _00668_;
 wire _00669_;
 wire _00670_;
 wire _00671_;
 wire _00672_;
 wire _00673_;
 wire _00674_;
 wire _00675_;
 wire _00676_;
 wire _00677_;
 wire _00678_;
 wire _00679_;
 wire _00680_;
 wire _00681_;
 wire _00682_;
 wire _00683_;
 wire _00684_;
 wire _00685_;
 wire _00686_;
 wire _00687_;
 wire _00688_;
 wire _00689_;
 wire _00690_;
 wire _00691_;
 wire _00692_;
 wire _00693_;
 wire _00694_;
 wire _00695_;
 wire _00696_;
 wire _00697_;
 wire _00698_;
 wire _00699_;
 wire _00700_;
 wire _00701_;
 wire _00702_;
 wire _00703_;
 wire _00704_;
 wire _00705_;
 wire _00706_;
 wire _00707_;
 wire _00708_;
 wire _00709_;
 wire _00710_;
 wire _00711_;
 wire _00712_;
 wire _00713_;
 wire _00714_;
 wire _00715_;
 wire _00716_;
 wire _00717_;
 wire _00718_;
 wire _00719_;
 wire _00720_;
 wire _00721_;
 wire _00722_;
 wire _00723_;
 wire _00724_;
 wire _00725_;
 wire _00726_;
 wire _00727_;
 wire _00728_;
 wire _00729_;
 wire _00730_;
 wire _00731_;
 wire _00732_;
 wire _00733_;
 wire _00734_;
 wire _00735_;
 wire _00736_;
 wire _00737_;
 wire _00738_;
 wire _00739_;
 wire _00740_;
 wire _00741_;
 wire _00742_;
 wire _00743_;
 wire _00744_;
 wire _00745_;
 wire _00746_;
 wire _00747_;
 wire _00748_;
 wire _00749_;
 wire _00750_;
 wire _00751_;
 wire _00752_;
 wire _00753_;
 wire _00754_;
 wire _00755_;
 wire _00756_;
 wire _00757_;
 wire _00758_;
 wire _00759_;
 wire _00760_;
 wire _00761_;
 wire _00762_;
 wire _00763_;
 wire _00764_;
 wire _00765_;
 wire _00766_;
 wire _00767_;
 wire _00768_;
 wire _00769_;
 wire _00770_;
 wire _00771_;
 wire _00772_;
 wire _00773_;
 wire _00774_;
 wire _00775_;
 wire _00776_;
 wire _00777_;
 wire _00778_;
 wire _00779_;
 wire _00780_;
 wire _00781_;
 wire _00782_;
 wire _00783_;
 wire _00784_;
 wire _00785_;
 wire _00786_;
 wire _00787_;
 wire _00788_;
 wire _00789_;
 wire _00790_;
 wire _00791_;
 wire _00792_;
 wire _00793_;
 wire _00794_;
 wire _00795_;
 wire _00796_;
 wire _00797_;
 wire _00798_;
 wire _00799_;
 wire _00800_;
 wire _00801_;
 wire _00802_;
 wire _00803_;
 wire _00804_;
 wire _00805_;
 wire _00806_;
 wire _00807_;
 wire _00808_;
 wire _00809_;
 wire _00810_;
 wire _00811_;
 wire _00812_;
 wire _00813_;
 wire _00814_;
 wire _00815_;
 wire _00816_;
 wire _00817_;
 wire _00818_;
 wire _00819_;
 wire _00820_;
 wire _00821_;
 wire _00822_;
 wire _00823_;
 wire _00824_;
 wire _00825_;
 wire _00826_;
 wire _00827_;
 wire _00828_;
 wire _00829_;
 wire _00830_;
 wire _00831_;
 wire _00832_;
 wire _00833_;
 wire _00834_;
 wire _00835_;
 wire _00836_;
 wire _00837_;
 wire _00838_;
 wire _00839_;
 wire _00840_;
 wire _00841_;
 wire _00842_;
 wire _00843_;
 wire _00844_;
 wire _00845_;
 wire _00846_;
 wire _00847_;
 wire _00848_;
 wire _00849_;
 wire _00850_;
 wire _00851_;
 wire _00852_;
 wire _00853_;
 wire _00854_;
 wire _00855_;
 wire _00856_;
 wire _00857_;
 wire _00858_;
 wire _00859_;
 wire _00860_;
 wire _00861_;
 wire _00862_;
 wire _00863_;
 wire _00864_;
 wire _00865_;
 wire _00866_;
 wire _00867_;
 wire _00868_;
 wire _00869_;
 wire _00870_;
 wire _00871_;
 wire _00872_;
 wire _00873_;
 wire _00874_;
 wire _00875_;
 wire _00876_;
 wire _00877_;
 wire _00878_;
 wire _00879_;
 wire _00880_;
 wire _00881_;
 wire _00882_;
 wire _00883_;
 wire _00884_;
 wire _00885_;
 wire _00886_;
 wire _00887_;
 wire _00888_;
 wire _00889_;
 wire _00890_;
 wire _00891_;
 wire _00892_;
 wire _00893_;
 wire _00894_;
 wire _00895_;
 wire _00896_;
 wire _00897_;
 wire _00898_;
 wire _00899_;
 wire _00900_;
 wire _00901_;
 wire _00902_;
 wire _00903_;
 wire _00904_;
 wire _00905_;
 wire _00906_;
 wire _00907_;
 wire _00908_;
 wire _00909_;
 wire _00910_;
 wire _00911_;
 wire _00912_;
 wire _00913_;
 wire _00914_;
 wire _00915_;
 wire _00916_;
 wire _00917_;
 wire _00918_;
 wire _00919_;
 wire _00920_;
 wire _00921_;
 wire _00922_;
 wire _00923_;
 wire _00924_;
 wire _00925_;
 wire _00926_;
 wire _00927_;
 wire _00928_;
 wire _00929_;
 wire _00930_;
 wire _00931_;
 wire _00932_;
 wire _00933_;
 wire _00934_;
 wire _00935_;
 wire _00936_;
 wire _00937_;
 wire _00938_;
 wire _00939_;
 wire _00940_;
 wire _00941_;
 wire _00942_;
 wire _00943_;
 wire _00944_;
 wire _00945_;
 wire _00946_;
 wire _00947_;
 wire _00948_;
 wire _00949_;
 wire _00950_;
 wire _00951_;
 wire _00952_;
 wire _00953_;
 wire _00954_;
 wire _00955_;
 wire _00956_;
 wire _00957_;
 wire _00958_;
 wire _00959_;
 wire _00960_;
 wire _00961_;
 wire _00962_;
 wire _00963_;
 wire _00964_;
 wire _00965_;
 wire _00966_;
 wire _00967_;
 wire _00968_;
 wire _00969_;
 wire _00970_;
 wire _00971_;
 wire _00972_;
 wire _00973_;
 wire _00974_;
 wire _00975_;
 wire _00976_;
 wire _00977_;
 wire _00978_;
 wire _00979_;
 wire _00980_;
 wire _00981_;
 wire _00982_;
 wire _00983_;
 wire _00984_;
 wire _00985_;
 wire _00986_;
 wire _00987_;
 wire _00988_;
 wire _00989_;
 wire _00990_;
 wire _00991_;
 wire _00992_;
 wire _00993_;
 wire _00994_;
 wire _00995_;
 wire _00996_;
 wire _00997_;
 wire _00998_;
 wire _00999_;
 wire _01000_;
 wire _01001_;
 wire _01002_;
 wire _01003_;
 wire _01004_;
 wire _01005_;
 wire _01006_;
 wire _01007_;
 wire _01008_;
 wire _01009_;
 wire _01010_;
 wire _01011_;
 wire _01012_;
 wire _01013_;
 wire _01014_;
 wire _01015_;
 wire _01016_;
 wire _01017_;
 wire _01018_;
 wire _01019_;
 wire _01020_;
 wire _01021_;
 wire _01022_;
 wire _01023_;
 wire _01024_;
 wire _01025_;
 wire _01026_;
 wire _01027_;
 wire _01028_;
 wire _01029_;
 wire _01030_;
 wire _01031_;
 wire _01032_;
 wire _01033_;
 wire _01034_;
 wire _01035_;
 wire _01036_;
 wire _01037_;
 wire _01038_;
 wire _01039_;
 wire _01040_;
 wire _01041_;
 wire _01042_;
 wire _01043_;
 wire _01044_;
 wire _01045_;
 wire _01046_;
 wire _01047_;
 wire _01048_;
 wire _01049_;
 wire _01050_;
 wire _01051_;
 wire _01052_;
 wire _01053_;
 wire _01054_;
 wire _01055_;
 wire _01056_;
 wire _01057_;
 wire _01058_;
 wire _01059_;
 wire _01060_;
 wire _01061_;
 wire _01062_;
 wire _01063_;
 wire _01064_;
 wire _01065_;
 wire _01066_;
 wire _01067_;
 wire _01068_;
 wire _01069_;
 wire _01070_;
 wire _01071_;
 wire _01072_;
 wire _01073_;
 wire _01074_;
 wire _01075_;
 wire _01076_;
 wire _01077_;
 wire _01078_;
 wire _01079_;
 wire _01080_;
 wire _01081_;
 wire _01082_;
 wire _01083_;
 wire _01084_;
 wire _01085_;
 wire _01086_;
 wire _01087_;
 wire _01088_;
 wire _01089_;
 wire _01090_;
 wire _01091_;
 wire _01092_;
 wire _01093_;
 wire _01094_;
 wire _01095_;
 wire _01096_;
 wire _01097_;
 wire _01098_;
 wire _01099_;
 wire _01100_;
 wire _01101_;
 wire _01102_;
 wire _01103_;
 wire _01104_;
 wire _01105_;
 wire _01106_;
 wire _01107_;
 wire _01108_;
 wire _01109_;
 wire _01110_;
 wire _01111_;
 wire _01112_;
 wire _01113_;
 wire _01114_;
 wire _01115_;
 wire _01116_;
 wire _01117_;
 wire _01118_;
 wire _01119_;
 wire _01120_;
 wire _01121_;
 wire _01122_;
 wire _01123_;
 wire _01124_;
 wire _01125_;
 wire _01126_;
 wire _01127_;
 wire _01128_;
 wire _01129_;
 wire _01130_;
 wire _01131_;
 wire _01132_;
 wire _01133_;
 wire _01134_;
 wire _01135_;
 wire _01136_;
 wire _01137_;
 wire _01138_;
 wire _01139_;
 wire _01140_;
 wire _01141_;
 wire _01142_;
 wire _01143_;
 wire _01144_;
 wire _01145_;
 wire _01146_;
 wire _01147_;
 wire _01148_;
 wire _01149_;
 wire _01150_;
 wire _01151_;
 wire _01152_;
 wire _01153_;
 wire _01154_;
 wire _01155_;
 wire _01156_;
 wire _01157_;
 wire _01158_;
 wire _01159_;
 wire _01160_;
 wire _01161_;
 wire _01162_;
 wire _01163_;
 wire _01164_;
 wire _01165_;
 wire _01166_;
 wire _01167_;
 wire _01168_;
 wire _01169_;
 wire _01170_;
 wire _01171_;
 wire _01172_;
 wire _01173_;
 wire _01174_;
 wire _01175_;
 wire _01176_;
 wire _01177_;
 wire _01178_;
 wire _01179_;
 wire _01180_;
 wire _01181_;
 wire _01182_;
 wire _01183_;
 wire _01184_;
 wire _01185_;
 wire _01186_;
 wire _01187_;
 wire _01188_;
 wire _01189_;
 wire _01190_;
 wire _01191_;
 wire _01192_;
 wire _01193_;
 wire _01194_;
 wire _01195_;
 wire _01196_;
 wire _01197_;
 wire _01198_;
 wire _01199_;
 wire _01200_;
 wire _01201_;
 wire _01202_;
 wire _01203_;
 wire _01204_;
 wire _01205_;
 wire _01206_;
 wire _01207_;
 wire _01208_;
 wire _01209_;
 wire _01210_;
 wire _01211_;
 wire _01212_;
 wire _01213_;
 wire _01214_;
 wire _01215_;
 wire _01216_;
 wire _01217_;
 wire _01218_;
 wire _01219_;
 wire _01220_;
 wire _01221_;
 wire _01222_;
 wire _01223_;
 wire _01224_;
 wire _01225_;
 wire _01226_;
 wire _01227_;
 wire _01228_;
 wire _01229_;
 wire _01230_;
 wire _01231_;
 wire _01232_;
 wire _01233_;
 wire _01234_;
 wire _01235_;
 wire _01236_;
 wire _01237_;
 wire _01238_;
 wire _01239_;
 wire _01240_;
 wire _01241_;
 wire _01242_;
 wire _01243_;
 wire _01244_;
 wire _01245_;
 wire _01246_;
 wire _01247_;
 wire _01248_;
 wire _01249_;
 wire _01250_;
 wire _01251_;
 wire _01252_;
 wire _01253_;
 wire _01254_;
 wire _01255_;
 wire _01256_;
 wire _01257_;
 wire _01258_;
 wire _01259_;
 wire _01260_;
 wire _01261_;
 wire _01262_;
 wire _01263_;
 wire _01264_;
 wire _01265_;
 wire _01266_;
 wire _01267_;
 wire _01268_;
 wire _01269_;
 wire _01270_;
 wire _01271_;
 wire _01272_;
 wire _01273_;
 wire _01274_;
 wire _01275_;
 wire _01276_;
 wire _01277_;
 wire _01278_;
 wire _01279_;
 wire _01280_;
 wire _01281_;
 wire _01282_;
 wire _01283_;
 wire _01284_;
 wire _01285_;
 wire _01286_;
 wire _01287_;
 wire _01288_;
 wire _01289_;
 wire _01290_;
 wire _01291_;
 wire _01292_;
 wire _01293_;
 wire _01294_;
 wire _01295_;
 wire _01296_;
 wire _01297_;
 wire _01298_;
 wire _01299_;
 wire _01300_;
 wire _01301_;
 wire _01302_;
 wire _01303_;
 wire _01304_;
 wire _01305_;
 wire _01306_;
 wire _01307_;
 wire _01308_;
 wire _01309_;
 wire _01310_;
 wire _01311_;
 wire _01312_;
 wire _01313_;
 wire _01314_;
 wire _01315_;
 wire _01316_;
 wire _01317_;
 wire _01318_;
 wire _01319_;
 wire _01320_;
 wire _01321_;
 wire _01322_;
 wire _01323_;
 wire _01324_;
 wire _01325_;
 wire _01326_;
 wire _01327_;
 wire _01328_;
 wire _01329_;
 wire _01330_;
 wire _01331_;
 wire _01332_;
 wire _01333_;
 wire _01334_;
 wire _01335_;
 wire _01336_;
 wire _01337_;
 wire _01338_;
 wire _01339_;
 wire _01340_;
 wire _01341_;
 wire _01342_;
 wire _01343_;
 wire _01344_;
 wire _01345_;
 wire _01346_;
 wire _01347_;
 wire _01348_;
 wire _01349_;
 wire _01350_;
 wire _01351_;
 wire _01352_;
 wire _01353_;
 wire _01354_;
 wire _01355_;
 wire _01356_;
 wire _01357_;
 wire _01358_;
 wire _01359_;
 wire _01360_;
 wire _01361_;
 wire _01362_;
 wire _01363_;
 wire _01364_;
 wire _01365_;
 wire _01366_;
 wire _01367_;
 wire _01368_;
 wire _01369_;
 wire _01370_;
 wire _01371_;
 wire _01372_;
 wire _01373_;
 wire _01374_;
 wire _01375_;
 wire _01376_;
 wire _01377_;
 wire _01378_;
 wire _01379_;
 wire _01380_;
 wire _01381_;
 wire _01382_;
 wire _01383_;
 wire _01384_;
 wire _01385_;
 wire _01386_;
 wire _01387_;
 wire _01388_;
 wire _01389_;
 wire _01390_;
 wire _01391_;
 wire _01392_;
 wire _01393_;
 wire _01394_;
 wire _01395_;
 wire _01396_;
 wire _01397_;
 wire _01398_;
 wire _01399_;
 wire _01400_;
 wire _01401_;
 wire _01402_;
 wire _01403_;
 wire _01404_;
 wire _01405_;
 wire _01406_;
 wire _01407_;
 wire _01408_;
 wire _01409_;
 wire _01410_;
 wire _01411_;
 wire _01412_;
 wire _01413_;
 wire _01414_;
 wire _01415_;
 wire _01416_;
 wire _01417_;
 wire _01418_;
 wire _01419_;
 wire _01420_;
 wire _01421_;
 wire _01422_;
 wire _01423_;
 wire _01424_;
 wire _01425_;
 wire _01426_;
 wire _01427_;
 wire _01428_;
 wire _01429_;
 wire _01430_;
 wire _01431_;
 wire _01432_;
 wire _01433_;
 wire _01434_;
 wire _01435_;
 wire _01436_;
 wire _01437_;
 wire _01438_;
 wire _01439_;
 wire _01440_;
 wire _01441_;
 wire _01442_;
 wire _01443_;
 wire _01444_;
 wire _01445_;
 wire _01446_;
 wire _01447_;
 wire _01448_;
 wire _01449_;
 wire _01450_;
 wire _01451_;
 wire _01452_;
 wire _01453_;
 wire _01454_;
 wire _01455_;
 wire _01456_;
 wire _01457_;
 wire _01458_;
 wire _01459_;
 wire _01460_;
 wire _01461_;
 wire _01462_;
 wire _01463_;
 wire _01464_;
 wire _01465_;
 wire _01466_;
 wire _01467_;
 wire _01468_;
 wire _01469_;
 wire _01470_;
 wire _01471_;
 wire _01472_;
 wire _01473_;
 wire _01474_;
 wire _01475_;
 wire _01476_;
 wire _01477_;
 wire _01478_;
 wire _01479_;
 wire _01480_;
 wire _01481_;
 wire _01482_;
 wire _01483_;
 wire _01484_;
 wire _01485_;
 wire _01486_;
 wire _01487_;
 wire _01488_;
 wire _01489_;
 wire _01490_;
 wire _01491_;
 wire _01492_;
 wire _01493_;
 wire _01494_;
 wire _01495_;
 wire _01496_;
 wire _01497_;
 wire _01498_;
 wire _01499_;
 wire _01500_;
 wire _01501_;
 wire _01502_;
 wire _01503_;
 wire _01504_;
 wire _01505_;
 wire _01506_;
 wire _01507_;
 wire _01508_;
 wire _01509_;
 wire _01510_;
 wire _01511_;
 wire _01512_;
 wire _01513_;
 wire _01514_;
 wire _01515_;
 wire _01516_;
 wire _01517_;
 wire _01518_;
 wire _01519_;
 wire _01520_;
 wire _01521_;
 wire _01522_;
 wire _01523_;
 wire _01524_;
 wire _01525_;
 wire _01526_;
 wire _01527_;
 wire _01528_;
 wire _01529_;
 wire _01530_;
 wire _01531_;
 wire _01532_;
 wire _01533_;
 wire _01534_;
 wire _01535_;
 wire _01536_;
 wire _01537_;
 wire _01538_;
 wire _01539_;
 wire _01540_;
 wire _01541_;
 wire _01542_;
 wire _01543_;
 wire _01544_;
 wire _01545_;
 wire _01546_;
 wire _01547_;
 wire _01548_;
 wire _01549_;
 wire _01550_;
 wire _01551_;
 wire _01552_;
 wire _01553_;
 wire _01554_;
 wire _01555_;
 wire _01556_;
 wire _01557_;
 wire _01558_;
 wire _01559_;
 wire _01560_;
 wire _01561_;
 wire _01562_;
 wire _01563_;
 wire _01564_;
 wire _01565_;
 wire _01566_;
 wire _01567_;
 wire _01568_;
 wire _01569_;
 wire _01570_;
 wire _01571_;
 wire _01572_;
 wire _01573_;
 wire _01574_;
 wire _01575_;
 wire _01576_;
 wire _01577_;
 wire _01578_;
 wire _01579_;
 wire _01580_;
 wire _01581_;
 wire _01582_;
 wire _01583_;
 wire _01584_;
 wire _01585_;
 wire _01586_;
 wire _01587_;
 wire _01588_;
 wire _01589_;
 wire _01590_;
 wire _01591_;
 wire _01592_;
 wire _01593_;
 wire _01594_;
 wire _01595_;
 wire _01596_;
 wire _01597_;
 wire _01598_;
 wire _01599_;
 wire _01600_;
 wire _01601_;
 wire _01602_;
 wire _01603_;
 wire _01604_;
 wire _01605_;
 wire _01606_;
 wire _01607_;
 wire _01608_;
 wire _01609_;
 wire _01610_;
 wire _01611_;
 wire _01612_;
 wire _01613_;
 wire _01614_;
 wire _01615_;
 wire _01616_;
 wire _01617_;
 wire _01618_;
 wire _01619_;
 wire _01620_;
 wire _01621_;
 wire _01622_;
 wire _01623_;
 wire _01624_;
 wire _01625_;
 wire _01626_;
 wire _01627_;
 wire _01628_;
 wire _01629_;
 wire _01630_;
 wire _01631_;
 wire _01632_;
 wire _01633_;
 wire _01634_;
 wire _01635_;
 wire _01636_;
 wire _01637_;
 wire _01638_;
 wire _01639_;
 wire _01640_;
 wire _01641_;
 wire _01642_;
 wire _01643_;
 wire _01644_;
 wire _01645_;
 wire _01646_;
 wire _01647_;
 wire _01648_;
 wire _01649_;
 wire _01650_;
 wire _01651_;
 wire _01652_;
 wire _01653_;
 wire _01654_;
 wire _01655_;
 wire _01656_;
 wire _01657_;
 wire _01658_;
 wire _01659_;
 wire _01660_;
 wire _01661_;
 wire _01662_;
 wire _01663_;
 wire _01664_;
 wire _01665_;
 wire _01666_;
 wire _01667_;
 wire _01668_;
 wire _01669_;
 wire _01670_;
 wire _01671_;
 wire _01672_;
 wire _01673_;
 wire _01674_;
 wire _01675_;
 wire _01676_;
 wire _01677_;
 wire _01678_;
 wire _01679_;
 wire _01680_;
 wire _01681_;
 wire _01682_;
 wire _01683_;
 wire _01684_;
 wire _01685_;
 wire _01686_;
 wire _01687_;
 wire _01688_;
 wire _01689_;
 wire _01690_;
 wire _01691_;
 wire _01692_;
 wire _01693_;
 wire _01694_;
 wire _01695_;
 wire _01696_;
 wire _01697_;
 wire _01698_;
 wire _01699_;
 wire _01700_;
 wire _01701_;
 wire _01702_;
 wire _01703_;
 wire _01704_;
 wire _01705_;
 wire _01706_;
 wire _01707_;
 wire _01708_;
 wire _01709_;
 wire _01710_;
 wire _01711_;
 wire _01712_;
 wire _01713_;
 wire _01714_;
 wire _01715_;
 wire _01716_;
 wire _01717_;
 wire _01718_;
 wire _01719_;
 wire _01720_;
 wire _01721_;
 wire _01722_;
 wire _01723_;
 wire _01724_;
 wire _01725_;
 wire _01726_;
 wire _01727_;
 wire _01728_;
 wire _01729_;
 wire _01730_;
 wire _01731_;
 wire _01732_;
 wire _01733_;
 wire _01734_;
 wire _01735_;
 wire _01736_;
 wire _01737_;
 wire _01738_;
 wire _01739_;
 wire _01740_;
 wire _01741_;
 wire _01742_;
 wire _01743_;
 wire _01744_;
 wire _01745_;
 wire _01746_;
 wire _01747_;
 wire _01748_;
 wire _01749_;
 wire _01750_;
 wire _01751_;
 wire _01752_;
 wire _01753_;
 wire _01754_;
 wire _01755_;
 wire _01756_;
 wire _01757_;
 wire _01758_;
 wire _01759_;
 wire _01760_;
 wire _01761_;
 wire _01762_;
 wire _01763_;
 wire _01764_;
 wire _01765_;
 wire _01766_;
 wire _01767_;
 wire _01768_;
 wire _01769_;
 wire _01770_;
 wire _01771_;
 wire _01772_;
 wire _01773_;
 wire _01774_;
 wire _01775_;
 wire _01776_;
 wire _01777_;
 wire _01778_;
 wire _01779_;
 wire _01780_;
 wire _01781_;
 wire _01782_;
 wire _01783_;
 wire _01784_;
 wire _01785_;
 wire _01786_;
 wire _01787_;
 wire _01788_;
 wire _01789_;
 wire _01790_;
 wire _01791_;
 wire _01792_;
 wire _01793_;
 wire _01794_;
 wire _01795_;
 wire _01796_;
 wire _01797_;
 wire _01798_;
 wire _01799_;
 wire _01800_;
 wire _01801_;
 wire _01802_;
 wire _01803_;
 wire _01804_;
 wire _01805_;
 wire _01806_;
 wire _01807_;
 wire _01808_;
 wire _01809_;
 wire _01810_;
 wire _01811_;
 wire _01812_;
 wire _01813_;
 wire _01814_;
 wire _01815_;
 wire _01816_;
 wire _01817_;
 wire _01818_;
 wire _01819_;
 wire _01820_;
 wire _01821_;
 wire _01822_;
 wire _01823_;
 wire _01824_;
 wire _01825_;
 wire _01826_;
 wire _01827_;
 wire _01828_;
 wire _01829_;
 wire _01830_;
 wire _01831_;
 wire _01832_;
 wire _01833_;
 wire _01834_;
 wire _01835_;
 wire _01836_;
 wire _01837_;
 wire _01838_;
 wire _01839_;
 wire _01840_;
 wire _01841_;
 wire _01842_;
 wire _01843_;
 wire _01844_;
 wire _01845_;
 wire _01846_;
 wire _01848_;
 wire _01849_;
 wire _01850_;
 wire _01851_;
 wire _01852_;
 wire _01853_;
 wire _01854_;
 wire _01855_;
 wire _01856_;
 wire _01857_;
 wire _01858_;
 wire _01859_;
 wire _01861_;
 wire _01862_;
 wire _01863_;
 wire _01864_;
 wire _01865_;
 wire _01866_;
 wire _01867_;
 wire _01868_;
 wire _01869_;
 wire _01870_;
 wire _01871_;
 wire _01872_;
 wire _01873_;
 wire _01874_;
 wire _01875_;
 wire _01876_;
 wire _01877_;
 wire _01878_;
 wire _01879_;
 wire _01880_;
 wire _01881_;
 wire _01882_;
 wire _01883_;
 wire _01884_;
 wire _01885_;
 wire _01886_;
 wire _01887_;
 wire _01888_;
 wire _01889_;
 wire _01890_;
 wire _01891_;
 wire _01892_;
 wire _01893_;
 wire _01894_;
 wire _01895_;
 wire _01896_;
 wire _01897_;
 wire _01898_;
 wire _01899_;
 wire _01900_;
 wire _01901_;
 wire _01902_;
 wire _01903_;
 wire _01904_;
 wire _01905_;
 wire _01906_;
 wire _01907_;
 wire _01908_;
 wire _01909_;
 wire _01910_;
 wire _01911_;
 wire _01912_;
 wire _01913_;
 wire _01914_;
 wire _01915_;
 wire _01916_;
 wire _01917_;
 wire _01918_;
 wire _01919_;
 wire _01920_;
 wire _01921_;
 wire _01922_;
 wire _01923_;
 wire _01924_;
 wire _01925_;
 wire _01926_;
 wire _01927_;
 wire _01928_;
 wire _01929_;
 wire _01930_;
 wire _01931_;
 wire _01932_;
 wire _01933_;
 wire _01934_;
 wire _01935_;
 wire _01936_;
 wire _01937_;
 wire _01938_;
 wire _01939_;
 wire _01940_;
 wire _01941_;
 wire _01942_;
 wire _01943_;
 wire _01944_;
 wire _01945_;
 wire _01946_;
 wire _01947_;
 wire _01948_;
 wire _01949_;
 wire _01950_;
 wire _01951_;
 wire _01952_;
 wire _01953_;
 wire _01954_;
 wire _01955_;
 wire _01956_;
 wire _01957_;
 wire _01958_;
 wire _01959_;
 wire _01960_;
 wire _01961_;
 wire _01962_;
 wire _01963_;
 wire _01964_;
 wire _01965_;
 wire _01966_;
 wire _01967_;
 wire _01968_;
 wire _01969_;
 wire _01970_;
 wire _01971_;
 wire _01972_;
 wire _01973_;
 wire _01974_;
 wire _01975_;
 wire _01976_;
 wire _01977_;
 wire _01978_;
 wire _01979_;
 wire _01980_;
 wire _01981_;
 wire _01983_;
 wire _01984_;
 wire _01985_;
 wire _01987_;
 wire _01988_;
 wire _01990_;
 wire _01991_;
 wire _01993_;
 wire _01994_;
 wire _01995_;
 wire _01996_;
 wire _01997_;
 wire _01998_;
 wire _01999_;
 wire _02000_;
 wire _02001_;
 wire _02002_;
 wire _02003_;
 wire _02004_;
 wire _02005_;
 wire _02006_;
 wire _02007_;
 wire _02008_;
 wire _02009_;
 wire _02011_;
 wire _02012_;
 wire _02013_;
 wire _02014_;
 wire _02015_;
 wire _02016_;
 wire _02017_;
 wire _02018_;
 wire _02019_;
 wire _02020_;
 wire _02021_;
 wire _02022_;
 wire _02023_;
 wire _02024_;
 wire _02025_;
 wire _02026_;
 wire _02027_;
 wire _02028_;
 wire _02029_;
 wire _02030_;
 wire _02031_;
 wire _02032_;
 wire _02033_;
 wire _02034_;
 wire _02035_;
 wire _02036_;
 wire _02037_;
 wire _02038_;
 wire _02039_;
 wire _02040_;
 wire _02041_;
 wire _02042_;
 wire _02043_;
 wire _02044_;
 wire _02045_;
 wire _02046_;
 wire _02047_;
 wire _02048_;
 wire _02049_;
 wire _02050_;
 wire _02051_;
 wire _02052_;
 wire _02053_;
 wire _02054_;
 wire _02055_;
 wire _02056_;
 wire _02057_;
 wire _02058_;
 wire _02059_;
 wire _02060_;
 wire _02061_;
 wire _02062_;
 wire _02063_;
 wire _02064_;
 wire _02065_;
 wire _02066_;
 wire _02067_;
 wire _02068_;
 wire _02069_;
 wire _02070_;
 wire _02071_;
 wire _02072_;
 wire _02073_;
 wire _02074_;
 wire _02075_;
 wire _02076_;
 wire _02077_;
 wire _02078_;
 wire _02079_;
 wire _02080_;
 wire _02081_;
 wire _02082_;
 wire _02083_;
 wire _02084_;
 wire _02085_;
 wire _02086_;
 wire _02087_;
 wire _02088_;
 wire _02089_;
 wire _02090_;
 wire _02091_;
 wire _02092_;
 wire _02093_;
 wire _02094_;
 wire _02095_;
 wire _02096_;
 wire _02097_;
 wire _02098_;
 wire _02099_;
 wire _02100_;
 wire _02101_;
 wire _02102_;
 wire _02103_;
 wire _02104_;
 wire _02105_;
 wire _02106_;
 wire _02107_;
 wire _02108_;
 wire _02109_;
 wire _02110_;
 wire _02111_;
 wire _02112_;
 wire _02113_;
 wire _02114_;
 wire _02115_;
 wire _02116_;
 wire _02117_;
 wire _02118_;
 wire _02119_;
 wire _02120_;
 wire _02121_;
 wire _02122_;
 wire _02123_;
 wire _02124_;
 wire _02125_;
 wire _02126_;
 wire _02127_;
 wire _02128_;
 wire _02129_;
 wire _02130_;
 wire _02131_;
 wire _02132_;
 wire _02133_;
 wire _02134_;
 wire _02135_;
 wire _02136_;
 wire _02137_;
 wire _02138_;
 wire _02139_;
 wire _02140_;
 wire _02141_;
 wire _02142_;
 wire _02143_;
 wire _02144_;
 wire _02145_;
 wire _02146_;
 wire _02147_;
 wire _02148_;
 wire _02149_;
 wire _02150_;
 wire _02151_;
 wire _02152_;
 wire _02153_;
 wire _02154_;
 wire _02155_;
 wire _02156_;
 wire _02157_;
 wire _02158_;
 wire _02159_;
 wire _02160_;
 wire _02161_;
 wire _02162_;
 wire _02163_;
 wire _02164_;
 wire _02165_;
 wire _02166_;
 wire _02167_;
 wire _02168_;
 wire _02169_;
 wire _02170_;
 wire _02171_;
 wire _02172_;
 wire _02173_;
 wire _02174_;
 wire _02175_;
 wire _02176_;
 wire _02177_;
 wire _02178_;
 wire _02179_;
 wire _02180_;
 wire _02181_;
 wire _02182_;
 wire _02183_;
 wire _02184_;
 wire _02185_;
 wire _02186_;
 wire _02187_;
 wire _02188_;
 wire _02189_;
 wire _02190_;
 wire _02191_;
 wire _02192_;
 wire _02193_;
 wire _02194_;
 wire _02195_;
 wire _02196_;
 wire _02197_;
 wire _02198_;
 wire _02199_;
 wire _02200_;
 wire _02201_;
 wire _02202_;
 wire _02203_;
 wire _02204_;
 wire _02205_;
 wire _02206_;
 wire _02207_;
 wire _02208_;
 wire _02209_;
 wire _02210_;
 wire _02211_;
 wire _02212_;
 wire _02213_;
 wire _02214_;
 wire _02215_;
 wire _02216_;
 wire _02217_;
 wire _02218_;
 wire _02219_;
 wire _02220_;
 wire _02221_;
 wire _02222_;
 wire _02223_;
 wire _02224_;
 wire _02225_;
 wire _02226_;
 wire _02227_;
 wire _02228_;
 wire _02229_;
 wire _02230_;
 wire _02231_;
 wire _02232_;
 wire _02233_;
 wire _02234_;
 wire _02235_;
 wire _02236_;
 wire _02237_;
 wire _02238_;
 wire _02239_;
 wire _02240_;
 wire _02241_;
 wire _02242_;
 wire _02243_;
 wire _02244_;
 wire _02245_;
 wire _02246_;
 wire _02247_;
 wire _02248_;
 wire _02249_;
 wire _02250_;
 wire _02251_;
 wire _02252_;
 wire _02253_;
 wire _02254_;
 wire _02255_;
 wire _02256_;
 wire _02257_;
 wire _02258_;
 wire _02259_;
 wire _02260_;
 wire _02261_;
 wire _02262_;
 wire _02263_;
 wire _02264_;
 wire _02265_;
 wire _02266_;
 wire _02267_;
 wire _02268_;
 wire _02269_;
 wire _02270_;
 wire _02271_;
 wire _02272_;
 wire _02273_;
 wire _02274_;
 wire _02275_;
 wire _02276_;
 wire _02277_;
 wire _02278_;
 wire _02279_;
 wire _02280_;
 wire _02281_;
 wire _02282_;
 wire _02283_;
 wire _02284_;
 wire _02285_;
 wire _02286_;
 wire _02287_;
 wire _02288_;
 wire _02289_;
 wire _02290_;
 wire _02291_;
 wire _02292_;
 wire _02293_;
 wire _02294_;
 wire _02295_;
 wire _02296_;
 wire _02297_;
 wire _02298_;
 wire _02299_;
 wire _02300_;
 wire _02301_;
 wire _02302_;
 wire _02303_;
 wire _02304_;
 wire _02305_;
 wire _02306_;
 wire _02307_;
 wire _02308_;
 wire _02309_;
 wire _02310_;
 wire _02311_;
 wire _02312_;
 wire _02313_;
 wire _02314_;
 wire _02315_;
 wire _02316_;
 wire _02317_;
 wire _02318_;
 wire _02319_;
 wire _02320_;
 wire _02321_;
 wire _02322_;
 wire _02323_;
 wire _02324_;
 wire _02325_;
 wire _02326_;
 wire _02327_;
 wire _02328_;
 wire _02329_;
 wire _02330_;
 wire _02331_;
 wire _02332_;
 wire _02333_;
 wire _02334_;
 wire _02335_;
 wire _02336_;
 wire _02337_;
 wire _02338_;
 wire _02339_;
 wire _02340_;
 wire _02341_;
 wire _02342_;
 wire _02343_;
 wire _02344_;
 wire _02345_;
 wire _02346_;
 wire _02347_;
 wire _02348_;
 wire _02349_;
 wire _02350_;
 wire _02351_;
 wire _02352_;
 wire _02353_;
 wire _02354_;
 wire _02355_;
 wire _02356_;
 wire _02357_;
 wire _02358_;
 wire _02359_;
 wire _02360_;
 wire _02361_;
 wire _02362_;
 wire _02363_;
 wire _02364_;
 wire _02365_;
 wire _02366_;
 wire _02367_;
 wire _02368_;
 wire _02369_;
 wire _02370_;
 wire _02371_;
 wire _02372_;
 wire _02373_;
 wire _02374_;
 wire _02375_;
 wire _02376_;
 wire _02377_;
 wire _02378_;
 wire _02379_;
 wire _02380_;
 wire _02381_;
 wire _02382_;
 wire _02383_;
 wire _02384_;
 wire _02385_;
 wire _02386_;
 wire _02387_;
 wire _02388_;
 wire _02389_;
 wire _02390_;
 wire _02391_;
 wire _02392_;
 wire _02393_;
 wire _02394_;
 wire _02395_;
 wire _02396_;
 wire _02397_;
 wire _02399_;
 wire _02400_;
 wire _02401_;
 wire _02402_;
 wire _02403_;
 wire _02404_;
 wire _02405_;
 wire _02406_;
 wire _02407_;
 wire _02408_;
 wire _02409_;
 wire _02410_;
 wire _02411_;
 wire _02412_;
 wire _02413_;
 wire _02414_;
 wire _02415_;
 wire _02416_;
 wire _02417_;
 wire _02418_;
 wire _02419_;
 wire _02420_;
 wire _02421_;
 wire _02422_;
 wire _02423_;
 wire _02424_;
 wire _02425_;
 wire _02426_;
 wire _02427_;
 wire _02428_;
 wire _02429_;
 wire _02430_;
 wire _02431_;
 wire _02432_;
 wire _02433_;
 wire _02434_;
 wire _02435_;
 wire _02436_;
 wire _02437_;
 wire _02438_;
 wire _02439_;
 wire _02440_;
 wire _02441_;
 wire _02442_;
 wire _02443_;
 wire _02444_;
 wire _02445_;
 wire _02446_;
 wire _02447_;
 wire _02448_;
 wire _02449_;
 wire _02450_;
 wire _02451_;
 wire _02452_;
 wire _02453_;
 wire _02454_;
 wire _02455_;
 wire _02456_;
 wire _02457_;
 wire _02458_;
 wire _02459_;
 wire _02460_;
 wire _02461_;
 wire _02462_;
 wire _02463_;
 wire _02464_;
 wire _02465_;
 wire _02466_;
 wire _02467_;
 wire _02468_;
 wire _02469_;
 wire _02470_;
 wire _02471_;
 wire _02472_;
 wire _02473_;
 wire _02474_;
 wire _02475_;
 wire _02476_;
 wire _02477_;
 wire _02478_;
 wire _02479_;
 wire _02480_;
 wire _02481_;
 wire _02482_;
 wire _02483_;
 wire _02484_;
 wire _02485_;
 wire _02486_;
 wire _02487_;
 wire _02488_;
 wire _02489_;
 wire _02490_;
 wire _02491_;
 wire _02492_;
 wire _02493_;
 wire _02494_;
 wire _02495_;
 wire _02496_;
 wire _02497_;
 wire _02498_;
 wire _02499_;
 wire _02500_;
 wire _02501_;
 wire _02502_;
 wire _02503_;
 wire _02504_;
 wire _02505_;
 wire _02506_;
 wire _02507_;
 wire _02508_;
 wire _02509_;
 wire _02510_;
 wire _02511_;
 wire _02512_;
 wire _02513_;
 wire _02514_;
 wire _02515_;
 wire _02516_;
 wire _02517_;
 wire _02518_;
 wire _02519_;
 wire _02520_;
 wire _02521_;
 wire _02522_;
 wire _02523_;
 wire _02524_;
 wire _02525_;
 wire _02526_;
 wire _02527_;
 wire _02528_;
 wire _02529_;
 wire _02530_;
 wire _02531_;
 wire _02532_;
 wire _02533_;
 wire _02534_;
 wire _02535_;
 wire _02536_;
 wire _02537_;
 wire _02538_;
 wire _02539_;
 wire _02540_;
 wire _02541_;
 wire _02542_;
 wire _02543_;
 wire _02544_;
 wire _02545_;
 wire _02546_;
 wire _02547_;
 wire _02548_;
 wire _02549_;
 wire _02550_;
 wire _02551_;
 wire _02552_;
 wire _02553_;
 wire _02554_;
 wire _02555_;
 wire _02556_;
 wire _02557_;
 wire _02558_;
 wire _02559_;
 wire _02560_;
 wire _02561_;
 wire _02562_;
 wire _02563_;
 wire _02564_;
 wire _02565_;
 wire _02566_;
 wire _02567_;
 wire _02568_;
 wire _02569_;
 wire _02570_;
 wire _02571_;
 wire _02572_;
 wire _02573_;
 wire _02574_;
 wire _02575_;
 wire _02576_;
 wire _02577_;
 wire _02578_;
 wire _02579_;
 wire _02580_;
 wire _02581_;
 wire _02582_;
 wire _02583_;
 wire _02584_;
 wire _02585_;
 wire _02586_;
 wire _02587_;
 wire _02588_;
 wire _02589_;
 wire _02590_;
 wire _02591_;
 wire _02592_;
 wire _02593_;
 wire _02594_;
 wire _02595_;
 wire _02596_;
 wire _02597_;
 wire _02598_;
 wire _02599_;
 wire _02600_;
 wire _02601_;
 wire _02602_;
 wire _02603_;
 wire _02604_;
 wire _02605_;
 wire _02606_;
 wire _02607_;
 wire _02608_;
 wire _02609_;
 wire _02610_;
 wire _02611_;
 wire _02612_;
 wire _02613_;
 wire _02614_;
 wire _02615_;
 wire _02616_;
 wire _02617_;
 wire _02618_;
 wire _02619_;
 wire _02620_;
 wire _02621_;
 wire _02623_;
 wire _02624_;
 wire _02625_;
 wire _02626_;
 wire _02627_;
 wire _02628_;
 wire _02629_;
 wire _02630_;
 wire _02631_;
 wire _02632_;
 wire _02633_;
 wire _02634_;
 wire _02635_;
 wire _02636_;
 wire _02637_;
 wire _02638_;
 wire _02639_;
 wire _02640_;
 wire _02641_;
 wire _02642_;
 wire _02643_;
 wire _02644_;
 wire _02645_;
 wire _02646_;
 wire _02647_;
 wire _02648_;
 wire _02649_;
 wire _02650_;
 wire _02651_;
 wire _02652_;
 wire _02653_;
 wire _02654_;
 wire _02655_;
 wire _02656_;
 wire _02657_;
 wire _02658_;
 wire _02659_;
 wire _02660_;
 wire _02661_;
 wire _02662_;
 wire _02663_;
 wire _02664_;
 wire _02665_;
 wire _02666_;
 wire _02667_;
 wire _02668_;
 wire _02669_;
 wire _02670_;
 wire _02671_;
 wire _02672_;
 wire _02673_;
 wire _02674_;
 wire _02675_;
 wire _02676_;
 wire _02677_;
 wire _02678_;
 wire _02679_;
 wire _02680_;
 wire _02681_;
 wire _02682_;
 wire _02683_;
 wire _02684_;
 wire _02685_;
 wire _02686_;
 wire _02687_;
 wire _02688_;
 wire _02689_;
 wire _02690_;
 wire _02691_;
 wire _02692_;
 wire _02693_;
 wire _02694_;
 wire _02695_;
 wire _02696_;
 wire _02697_;
 wire _02698_;
 wire _02699_;
 wire _02700_;
 wire _02701_;
 wire _02702_;
 wire _02703_;
 wire _02704_;
 wire _02705_;
 wire _02706_;
 wire _02707_;
 wire _02708_;
 wire _02709_;
 wire _02710_;
 wire _02711_;
 wire _02712_;
 wire _02713_;
 wire _02714_;
 wire _02715_;
 wire _02716_;
 wire _02717_;
 wire _02718_;
 wire _02719_;
 wire _02720_;
 wire _02721_;
 wire _02722_;
 wire _02723_;
 wire _02724_;
 wire _02725_;
 wire _02726_;
 wire _02727_;
 wire _02728_;
 wire _02729_;
 wire _02730_;
 wire _02731_;
 wire _02732_;
 wire _02733_;
 wire _02734_;
 wire _02735_;
 wire _02736_;
 wire _02737_;
 wire _02738_;
 wire _02739_;
 wire _02740_;
 wire _02741_;
 wire _02742_;
 wire _02743_;
 wire _02744_;
 wire _02745_;
 wire _02746_;
 wire _02747_;
 wire _02748_;
 wire _02749_;
 wire _02750_;
 wire _02751_;
 wire _02752_;
 wire _02753_;
 wire _02754_;
 wire _02755_;
 wire _02756_;
 wire _02757_;
 wire _02758_;
 wire _02759_;
 wire _02760_;
 wire _02761_;
 wire _02762_;
 wire _02763_;
 wire _02764_;
 wire _02765_;
 wire _02766_;
 wire _02767_;
 wire _02768_;
 wire _02769_;
 wire _02770_;
 wire _02771_;
 wire _02772_;
 wire _02773_;
 wire _02774_;
 wire _02775_;
 wire _02776_;
 wire _02777_;
 wire _02778_;
 wire _02779_;
 wire _02780_;
 wire _02781_;
 wire _02782_;
 wire _02783_;
 wire _02784_;
 wire _02785_;
 wire _02786_;
 wire _02787_;
 wire _02788_;
 wire _02789_;
 wire _02790_;
 wire _02791_;
 wire _02792_;
 wire _02793_;
 wire _02794_;
 wire _02795_;
 wire _02796_;
 wire _02797_;
 wire _02798_;
 wire _02799_;
 wire _02800_;
 wire _02801_;
 wire _02802_;
 wire _02803_;
 wire _02804_;
 wire _02805_;
 wire _02806_;
 wire _02807_;
 wire _02808_;
 wire _02809_;
 wire _02810_;
 wire _02811_;
 wire _02812_;
 wire _02813_;
 wire _02814_;
 wire _02815_;
 wire _02816_;
 wire _02817_;
 wire _02818_;
 wire _02819_;
 wire _02820_;
 wire _02821_;
 wire _02822_;
 wire _02823_;
 wire _02824_;
 wire _02825_;
 wire _02826_;
 wire _02827_;
 wire _02828_;
 wire _02829_;
 wire _02830_;
 wire _02831_;
 wire _02832_;
 wire _02833_;
 wire _02834_;
 wire _02835_;
 wire _02836_;
 wire _02837_;
 wire _02838_;
 wire _02839_;
 wire _02840_;
 wire _02841_;
 wire _02842_;
 wire _02843_;
 wire _02844_;
 wire _02845_;
 wire _02846_;
 wire _02847_;
 wire _02848_;
 wire _02849_;
 wire _02850_;
 wire _02851_;
 wire _02852_;
 wire _02853_;
 wire _02854_;
 wire _02855_;
 wire _02856_;
 wire _02857_;
 wire _02858_;
 wire _02859_;
 wire _02860_;
 wire _02861_;
 wire _02862_;
 wire _02863_;
 wire _02864_;
 wire _02865_;
 wire _02866_;
 wire _02867_;
 wire _02868_;
 wire _02869_;
 wire _02870_;
 wire _02871_;
 wire _02872_;
 wire _02873_;
 wire _02874_;
 wire _02875_;
 wire _02876_;
 wire _02877_;
 wire _02878_;
 wire _02879_;
 wire _02880_;
 wire _02881_;
 wire _02882_;
 wire _02883_;
 wire _02884_;
 wire _02885_;
 wire _02886_;
 wire _02887_;
 wire _02888_;
 wire _02889_;
 wire _02890_;
 wire _02891_;
 wire _02892_;
 wire _02893_;
 wire _02894_;
 wire _02895_;
 wire _02896_;
 wire _02897_;
 wire _02898_;
 wire _02899_;
 wire _02900_;
 wire _02901_;
 wire _02902_;
 wire _02903_;
 wire _02904_;
 wire _02905_;
 wire _02906_;
 wire _02907_;
 wire _02908_;
 wire _02909_;
 wire _02910_;
 wire _02911_;
 wire _02912_;
 wire _02913_;
 wire _02914_;
 wire _02915_;
 wire _02916_;
 wire _02917_;
 wire _02918_;
 wire _02919_;
 wire _02920_;
 wire _02921_;
 wire _02922_;
 wire _02923_;
 wire _02924_;
 wire _02925_;
 wire _02926_;
 wire _02927_;
 wire _02928_;
 wire _02929_;
 wire _02930_;
 wire _02931_;
 wire _02932_;
 wire _02933_;
 wire _02934_;
 wire _02935_;
 wire _02936_;
 wire _02937_;
 wire _02938_;
 wire _02939_;
 wire _02940_;
 wire _02941_;
 wire _02942_;
 wire _02943_;
 wire _02944_;
 wire _02945_;
 wire _02946_;
 wire _02947_;
 wire _02948_;
 wire _02949_;
 wire _02950_;
 wire _02951_;
 wire _02952_;
 wire _02953_;
 wire _02954_;
 wire _02955_;
 wire _02956_;
 wire _02957_;
 wire _02958_;
 wire _02959_;
 wire _02960_;
 wire _02961_;
 wire _02962_;
 wire _02963_;
 wire _02964_;
 wire _02965_;
 wire _02966_;
 wire _02967_;
 wire _02968_;
 wire _02969_;
 wire _02970_;
 wire _02971_;
 wire _02972_;
 wire _02973_;
 wire _02974_;
 wire _02975_;
 wire _02976_;
 wire _02977_;
 wire _02978_;
 wire _02979_;
 wire _02980_;
 wire _02981_;
 wire _02982_;
 wire _02983_;
 wire _02984_;
 wire _02985_;
 wire _02986_;
 wire _02987_;
 wire _02988_;
 wire _02989_;
 wire _02990_;
 wire _02991_;
 wire _02992_;
 wire _02993_;
 wire _02994_;
 wire _02995_;
 wire _02996_;
 wire _02997_;
 wire _02998_;
 wire _02999_;
 wire _03000_;
 wire _03001_;
 wire _03002_;
 wire _03003_;
 wire _03004_;
 wire _03005_;
 wire _03006_;
 wire _03007_;
 wire _03008_;
 wire _03009_;
 wire _03010_;
 wire _03011_;
 wire _03012_;
 wire _03013_;
 wire _03014_;
 wire _03015_;
 wire _03016_;
 wire _03017_;
 wire _03018_;
 wire _03019_;
 wire _03020_;
 wire _03021_;
 wire _03022_;
 wire _03023_;
 wire _03024_;
 wire _03025_;
 wire _03026_;
 wire _03027_;
 wire _03028_;
 wire _03029_;
 wire _03030_;
 wire _03031_;
 wire _03032_;
 wire _03033_;
 wire _03034_;
 wire _03035_;
 wire _03036_;
 wire _03037_;
 wire _03038_;
 wire _03039_;
 wire _03040_;
 wire _03041_;
 wire _03042_;
 wire _03043_;
 wire _03044_;
 wire _03045_;
 wire _03046_;
 wire _03047_;
 wire _03048_;
 wire _03049_;
 wire _03050_;
 wire _03051_;
 wire _03052_;
 wire _03053_;
 wire _03054_;
 wire _03055_;
 wire _03056_;
 wire _03057_;
 wire _03058_;
 wire _03059_;
 wire _03060_;
 wire _03061_;
 wire _03062_;
 wire _03063_;
 wire _03064_;
 wire _03065_;
 wire _03066_;
 wire _03067_;
 wire _03068_;
 wire _03069_;
 wire _03070_;
 wire _03071_;
 wire _03072_;
 wire _03073_;
 wire _03074_;
 wire _03075_;
 wire _03076_;
 wire _03077_;
 wire _03078_;
 wire _03079_;
 wire _03080_;
 wire _03081_;
 wire _03082_;
 wire _03083_;
 wire _03084_;
 wire _03085_;
 wire _03086_;
 wire _03087_;
 wire _03088_;
 wire _03089_;
 wire _03090_;
 wire _03091_;
 wire _03092_;
 wire _03093_;
 wire _03094_;
 wire _03095_;
 wire _03096_;
 wire _03097_;
 wire _03098_;
 wire _03099_;
 wire _03100_;
 wire _03101_;
 wire _03102_;
 wire _03103_;
 wire _03104_;
 wire _03105_;
 wire _03106_;
 wire _03107_;
 wire _03108_;
 wire _03109_;
 wire _03110_;
 wire _03111_;
 wire _03112_;
 wire _03113_;
 wire _03114_;
 wire _03115_;
 wire _03116_;
 wire _03117_;
 wire _03118_;
 wire _03119_;
 wire _03120_;
 wire _03121_;
 wire _03122_;
 wire _03123_;
 wire _03124_;
 wire _03125_;
 wire _03126_;
 wire _03127_;
 wire _03128_;
 wire _03129_;
 wire _03130_;
 wire _03131_;
 wire _03132_;
 wire _03133_;
 wire _03134_;
 wire _03135_;
 wire _03136_;
 wire _03137_;
 wire _03138_;
 wire _03139_;
 wire _03140_;
 wire _03141_;
 wire _03142_;
 wire _03143_;
 wire _03144_;
 wire _03145_;
 wire _03146_;
 wire _03147_;
 wire _03148_;
 wire _03149_;
 wire _03150_;
 wire _03151_;
 wire _03152_;
 wire _03153_;
 wire _03154_;
 wire _03155_;
 wire _03156_;
 wire _03157_;
 wire _03158_;
 wire _03159_;
 wire _03160_;
 wire _03161_;
 wire _03162_;
 wire _03163_;
 wire _03164_;
 wire _03165_;
 wire _03166_;
 wire _03167_;
 wire _03168_;
 wire _03169_;
 wire _03170_;
 wire _03171_;
 wire _03172_;
 wire _03173_;
 wire _03174_;
 wire _03175_;
 wire _03176_;
 wire _03177_;
 wire _03178_;
 wire _03179_;
 wire _03180_;
 wire _03181_;
 wire _03182_;
 wire _03183_;
 wire _03184_;
 wire _03185_;
 wire _03186_;
 wire _03187_;
 wire _03188_;
 wire _03189_;
 wire _03190_;
 wire _03191_;
 wire _03192_;
 wire _03193_;
 wire _03194_;
 wire _03195_;
 wire _03196_;
 wire _03197_;
 wire _03198_;
 wire _03199_;
 wire _03200_;
 wire _03201_;
 wire _03202_;
 wire _03203_;
 wire _03204_;
 wire _03205_;
 wire _03206_;
 wire _03207_;
 wire _03208_;
 wire _03209_;
 wire _03210_;
 wire _03211_;
 wire _03212_;
 wire _03213_;
 wire _03214_;
 wire _03215_;
 wire _03216_;
 wire _03217_;
 wire _03218_;
 wire _03219_;
 wire _03220_;
 wire _03221_;
 wire _03222_;
 wire _03223_;
 wire _03224_;
 wire _03225_;
 wire _03226_;
 wire _03227_;
 wire _03228_;
 wire _03229_;
 wire _03230_;
 wire _03231_;
 wire _03232_;
 wire _03233_;
 wire _03234_;
 wire _03235_;
 wire _03236_;
 wire _03237_;
 wire _03238_;
 wire _03239_;
 wire _03240_;
 wire _03241_;
 wire _03242_;
 wire _03243_;
 wire _03244_;
 wire _03245_;
 wire _03246_;
 wire _03247_;
 wire _03248_;
 wire _03249_;
 wire _03250_;
 wire _03251_;
 wire _03252_;
 wire _03253_;
 wire _03254_;
 wire _03255_;
 wire _03256_;
 wire _03257_;
 wire _03258_;
 wire _03259_;
 wire _03260_;
 wire _03261_;
 wire _03262_;
 wire _03263_;
 wire _03264_;
 wire _03265_;
 wire _03266_;
 wire _03267_;
 wire _03268_;
 wire _03269_;
 wire _03270_;
 wire _03271_;
 wire _03272_;
 wire _03273_;
 wire _03274_;
 wire _03275_;
 wire _03276_;
 wire _03277_;
 wire _03278_;
 wire _03279_;
 wire _03280_;
 wire _03281_;
 wire _03282_;
 wire _03283_;
 wire _03284_;
 wire _03285_;
 wire _03286_;
 wire _03287_;
 wire _03288_;
 wire _03289_;
 wire _03290_;
 wire _03291_;
 wire _03292_;
 wire _03293_;
 wire _03294_;
 wire _03295_;
 wire _03296_;
 wire _03297_;
 wire _03298_;
 wire _03299_;
 wire _03300_;
 wire _03301_;
 wire _03302_;
 wire _03303_;
 wire _03304_;
 wire _03305_;
 wire _03306_;
 wire _03307_;
 wire _03308_;
 wire _03309_;
 wire _03310_;
 wire _03311_;
 wire _03312_;
 wire _03313_;
 wire _03314_;
 wire _03315_;
 wire _03316_;
 wire _03317_;
 wire _03318_;
 wire _03319_;
 wire _03320_;
 wire _03321_;
 wire _03322_;
 wire _03323_;
 wire _03324_;
 wire _03325_;
 wire _03326_;
 wire _03327_;
 wire _03328_;
 wire _03329_;
 wire _03330_;
 wire _03331_;
 wire _03332_;
 wire _03333_;
 wire _03334_;
 wire _03335_;
 wire _03336_;
 wire _03337_;
 wire _03338_;
 wire _03339_;
 wire _03340_;
 wire _03341_;
 wire _03342_;
 wire _03343_;
 wire _03344_;
 wire _03345_;
 wire _03346_;
 wire _03347_;
 wire _03348_;
 wire _03349_;
 wire _03350_;
 wire _03351_;
 wire _03352_;
 wire _03353_;
 wire _03354_;
 wire _03355_;
 wire _03356_;
 wire _03357_;
 wire _03358_;
 wire _03359_;
 wire _03360_;
 wire _03361_;
 wire _03362_;
 wire _03363_;
 wire _03364_;
 wire _03365_;
 wire _03366_;
 wire _03367_;
 wire _03368_;
 wire _03369_;
 wire _03370_;
 wire _03372_;
 wire _03373_;
 wire _03374_;
 wire _03375_;
 wire _03376_;
 wire _03377_;
 wire _03378_;
 wire _03379_;
 wire _03380_;
 wire _03381_;
 wire _03382_;
 wire _03383_;
 wire _03384_;
 wire _03385_;
 wire _03386_;
 wire _03387_;
 wire _03388_;
 wire _03389_;
 wire _03390_;
 wire _03391_;
 wire _03392_;
 wire _03393_;
 wire _03394_;
 wire _03395_;
 wire _03396_;
 wire _03397_;
 wire _03398_;
 wire _03399_;
 wire _03400_;
 wire _03401_;
 wire _03402_;
 wire _03403_;
 wire _03404_;
 wire _03405_;
 wire _03406_;
 wire _03407_;
 wire _03408_;
 wire _03409_;
 wire _03410_;
 wire _03411_;
 wire _03412_;
 wire _03413_;
 wire _03414_;
 wire _03415_;
 wire _03416_;
 wire _03417_;
 wire _03418_;
 wire _03419_;
 wire _03420_;
 wire _03421_;
 wire _03422_;
 wire _03423_;
 wire _03424_;
 wire _03425_;
 wire _03426_;
 wire _03427_;
 wire _03428_;
 wire _03429_;
 wire _03430_;
 wire _03431_;
 wire _03432_;
 wire _03433_;
 wire _03434_;
 wire _03435_;
 wire _03436_;
 wire _03437_;
 wire _03438_;
 wire _03439_;
 wire _03440_;
 wire _03441_;
 wire _03442_;
 wire _03443_;
 wire _03444_;
 wire _03445_;
 wire _03446_;
 wire _03447_;
 wire _03448_;
 wire _03449_;
 wire _03450_;
 wire _03451_;
 wire _03452_;
 wire _03453_;
 wire _03454_;
 wire _03455_;
 wire _03456_;
 wire _03457_;
 wire _03458_;
 wire _03459_;
 wire _03460_;
 wire _03461_;
 wire _03462_;
 wire _03463_;
 wire _03464_;
 wire _03465_;
 wire _03466_;
 wire _03467_;
 wire _03468_;
 wire _03469_;
 wire _03470_;
 wire _03471_;
 wire _03472_;
 wire _03473_;
 wire _03474_;
 wire _03475_;
 wire _03476_;
 wire _03477_;
 wire _03478_;
 wire _03479_;
 wire _03480_;
 wire _03481_;
 wire _03482_;
 wire _03483_;
 wire _03484_;
 wire _03485_;
 wire _03486_;
 wire _03487_;
 wire _03488_;
 wire _03489_;
 wire _03490_;
 wire _03491_;
 wire _03492_;
 wire _03493_;
 wire _03494_;
 wire _03495_;
 wire _03496_;
 wire _03497_;
 wire _03498_;
 wire _03499_;
 wire _03500_;
 wire _03501_;
 wire _03502_;
 wire _03503_;
 wire _03504_;
 wire _03505_;
 wire _03506_;
 wire _03507_;
 wire _03508_;
 wire _03509_;
 wire _03510_;
 wire _03511_;
 wire _03512_;
 wire _03513_;
 wire _03514_;
 wire _03515_;
 wire _03516_;
 wire _03517_;
 wire _03518_;
 wire _03519_;
 wire _03520_;
 wire _03521_;
 wire _03522_;
 wire _03523_;
 wire _03524_;
 wire _03525_;
 wire _03526_;
 wire _03527_;
 wire _03528_;
 wire _03529_;
 wire _03530_;
 wire _03531_;
 wire _03532_;
 wire _03533_;
 wire _03534_;
 wire _03535_;
 wire _03536_;
 wire _03537_;
 wire _03538_;
 wire _03539_;
 wire _03540_;
 wire _03541_;
 wire _03542_;
 wire _03543_;
 wire _03544_;
 wire _03545_;
 wire _03546_;
 wire _03547_;
 wire _03548_;
 wire _03549_;
 wire _03550_;
 wire _03551_;
 wire _03552_;
 wire _03553_;
 wire _03554_;
 wire _03555_;
 wire _03556_;
 wire _03557_;
 wire _03558_;
 wire _03559_;
 wire _03560_;
 wire _03561_;
 wire _03562_;
 wire _03563_;
 wire _03564_;
 wire _03565_;
 wire _03566_;
 wire _03567_;
 wire _03568_;
 wire _03569_;
 wire _03570_;
 wire _03571_;
 wire _03572_;
 wire _03573_;
 wire _03574_;
 wire _03575_;
 wire _03576_;
 wire _03577_;
 wire _03578_;
 wire _03579_;
 wire _03580_;
 wire _03581_;
 wire _03582_;
 wire _03583_;
 wire _03584_;
 wire _03585_;
 wire _03586_;
 wire _03587_;
 wire _03588_;
 wire _03589_;
 wire _03590_;
 wire _03591_;
 wire _03592_;
 wire _03593_;
 wire _03594_;
 wire _03595_;
 wire _03596_;
 wire _03597_;
 wire _03598_;
 wire _03599_;
 wire _03600_;
 wire _03601_;
 wire _03602_;
 wire _03603_;
 wire _03604_;
 wire _03605_;
 wire _03606_;
 wire _03607_;
 wire _03608_;
 wire _03609_;
 wire _03610_;
 wire _03611_;
 wire _03612_;
 wire _03613_;
 wire _03614_;
 wire _03615_;
 wire _03616_;
 wire _03617_;
 wire _03618_;
 wire _03619_;
 wire _03620_;
 wire _03621_;
 wire _03622_;
 wire _03623_;
 wire _03624_;
 wire _03625_;
 wire _03626_;
 wire _03627_;
 wire _03628_;
 wire _03629_;
 wire _03630_;
 wire _03631_;
 wire _03632_;
 wire _03633_;
 wire _03634_;
 wire _03635_;
 wire _03636_;
 wire _03637_;
 wire _03638_;
 wire _03639_;
 wire _03640_;
 wire _03641_;
 wire _03642_;
 wire _03643_;
 wire _03644_;
 wire _03645_;
 wire _03646_;
 wire _03647_;
 wire _03648_;
 wire _03649_;
 wire _03650_;
 wire _03651_;
 wire _03652_;
 wire _03653_;
 wire _03654_;
 wire _03655_;
 wire _03656_;
 wire _03657_;
 wire _03658_;
 wire _03659_;
 wire _03660_;
 wire _03661_;
 wire _03662_;
 wire _03663_;
 wire _03664_;
 wire _03665_;
 wire _03666_;
 wire _03667_;
 wire _03668_;
 wire _03669_;
 wire _03670_;
 wire _03671_;
 wire _03672_;
 wire _03673_;
 wire _03674_;
 wire _03675_;
 wire _03676_;
 wire _03677_;
 wire _03678_;
 wire _03679_;
 wire _03680_;
 wire _03681_;
 wire _03682_;
 wire _03683_;
 wire _03684_;
 wire _03685_;
 wire _03686_;
 wire _03687_;
 wire _03688_;
 wire _03689_;
 wire _03690_;
 wire _03691_;
 wire _03692_;
 wire _03693_;
 wire _03694_;
 wire _03695_;
 wire _03696_;
 wire _03697_;
 wire _03698_;
 wire _03699_;
 wire _03700_;
 wire _03701_;
 wire _03702_;
 wire _03703_;
 wire _03704_;
 wire _03705_;
 wire _03706_;
 wire _03707_;
 wire _03708_;
 wire _03709_;
 wire _03710_;
 wire _03711_;
 wire _03712_;
 wire _03713_;
 wire _03714_;
 wire _03715_;
 wire _03716_;
 wire _03717_;
 wire _03718_;
 wire _03719_;
 wire _03720_;
 wire _03721_;
 wire _03722_;
 wire _03723_;
 wire _03724_;
 wire _03725_;
 wire _03726_;
 wire _03727_;
 wire _03728_;
 wire _03729_;
 wire _03730_;
 wire _03731_;
 wire _03732_;
 wire _03733_;
 wire _03734_;
 wire _03735_;
 wire _03736_;
 wire _03737_;
 wire _03738_;
 wire _03739_;
 wire _03740_;
 wire _03741_;
 wire _03742_;
 wire _03743_;
 wire _03744_;
 wire _03745_;
 wire _03746_;
 wire _03747_;
 wire _03748_;
 wire _03749_;
 wire _03750_;
 wire _03751_;
 wire _03752_;
 wire _03753_;
 wire _03754_;
 wire _03755_;
 wire _03756_;
 wire _03757_;
 wire _03758_;
 wire _03759_;
 wire _03760_;
 wire _03761_;
 wire _03762_;
 wire _03763_;
 wire _03764_;
 wire _03765_;
 wire _03766_;
 wire _03767_;
 wire _03768_;
 wire _03769_;
 wire _03770_;
 wire _03771_;
 wire _03772_;
 wire _03773_;
 wire _03774_;
 wire _03775_;
 wire _03776_;
 wire _03777_;
 wire _03778_;
 wire _03779_;
 wire _03780_;
 wire _03781_;
 wire _03782_;
 wire _03783_;
 wire _03784_;
 wire _03785_;
 wire _03786_;
 wire _03787_;
 wire _03788_;
 wire _03789_;
 wire _03790_;
 wire _03791_;
 wire _03792_;
 wire _03793_;
 wire _03794_;
 wire _03795_;
 wire _03796_;
 wire _03797_;
 wire _03798_;
 wire _03799_;
 wire _03800_;
 wire _03801_;
 wire _03802_;
 wire _03803_;
 wire _03804_;
 wire _03805_;
 wire _03806_;
 wire _03807_;
 wire _03808_;
 wire _03809_;
 wire _03810_;
 wire _03811_;
 wire _03812_;
 wire _03813_;
 wire _03814_;
 wire _03815_;
 wire _03816_;
 wire _03817_;
 wire _03818_;
 wire _03819_;
 wire _03820_;
 wire _03821_;
 wire _03822_;
 wire _03823_;
 wire _03824_;
 wire _03825_;
 wire _03826_;
 wire _03827_;
 wire _03828_;
 wire _03829_;
 wire _03830_;
 wire _03831_;
 wire _03832_;
 wire _03833_;
 wire _03834_;
 wire _03835_;
 wire _03836_;
 wire _03837_;
 wire _03838_;
 wire _03839_;
 wire _03840_;
 wire _03841_;
 wire _03842_;
 wire _03843_;
 wire _03844_;
 wire _03845_;
 wire _03846_;
 wire _03847_;
 wire _03848_;
 wire _03849_;
 wire _03850_;
 wire _03851_;
 wire _03852_;
 wire _03853_;
 wire _03854_;
 wire _03855_;
 wire _03856_;
 wire _03857_;
 wire _03858_;
 wire _03859_;
 wire _03860_;
 wire _03861_;
 wire _03862_;
 wire _03863_;
 wire _03864_;
 wire _03865_;
 wire _03866_;
 wire _03867_;
 wire _03868_;
 wire _03869_;
 wire _03870_;
 wire _03871_;
 wire _03872_;
 wire _03873_;
 wire _03874_;
 wire _03875_;
 wire _03876_;
 wire _03877_;
 wire _03879_;
 wire _03880_;
 wire _03881_;
 wire _03882_;
 wire _03883_;
 wire _03884_;
 wire _03885_;
 wire _03886_;
 wire _03887_;
 wire _03888_;
 wire _03889_;
 wire _03890_;
 wire _03891_;
 wire _03892_;
 wire _03893_;
 wire _03894_;
 wire _03895_;
 wire _03896_;
 wire _03897_;
 wire _03898_;
 wire _03899_;
 wire _03900_;
 wire _03901_;
 wire _03902_;
 wire _03903_;
 wire _03904_;
 wire _03905_;
 wire _03906_;
 wire _03907_;
 wire _03908_;
 wire _03909_;
 wire _03910_;
 wire _03911_;
 wire _03912_;
 wire _03913_;
 wire _03914_;
 wire _03915_;
 wire _03916_;
 wire _03917_;
 wire _03918_;
 wire _03919_;
 wire _03920_;
 wire _03921_;
 wire _03922_;
 wire _03923_;
 wire _03924_;
 wire _03925_;
 wire _03926_;
 wire _03927_;
 wire _03928_;
 wire _03929_;
 wire _03930_;
 wire _03931_;
 wire _03932_;
 wire _03933_;
 wire _03934_;
 wire _03935_;
 wire _03936_;
 wire _03937_;
 wire _03938_;
 wire _03939_;
 wire _03940_;
 wire _03941_;
 wire _03942_;
 wire _03943_;
 wire _03944_;
 wire _03945_;
 wire _03946_;
 wire _03947_;
 wire _03948_;
 wire _03949_;
 wire _03950_;
 wire _03951_;
 wire _03952_;
 wire _03953_;
 wire _03954_;
 wire _03955_;
 wire _03956_;
 wire _03957_;
 wire _03958_;
 wire _03959_;
 wire _03960_;
 wire _03961_;
 wire _03962_;
 wire _03963_;
 wire _03964_;
 wire _03965_;
 wire _03966_;
 wire _03967_;
 wire _03968_;
 wire _03969_;
 wire _03970_;
 wire _03971_;
 wire _03972_;
 wire _03973_;
 wire _03974_;
 wire _03975_;
 wire _03976_;
 wire _03977_;
 wire _03978_;
 wire _03979_;
 wire _03980_;
 wire _03981_;
 wire _03982_;
 wire _03983_;
 wire _03984_;
 wire _03985_;
 wire _03986_;
 wire _03987_;
 wire _03988_;
 wire _03989_;
 wire _03990_;
 wire _03991_;
 wire _03992_;
 wire _03993_;
 wire _03994_;
 wire _03995_;
 wire _03996_;
 wire _03997_;
 wire _03998_;
 wire _03999_;
 wire _04000_;
 wire _04001_;
 wire _04002_;
 wire _04003_;
 wire _04004_;
 wire _04005_;
 wire _04006_;
 wire _04007_;
 wire _04008_;
 wire _04009_;
 wire _04010_;
 wire _04011_;
 wire _04012_;
 wire _04013_;
 wire _04014_;
 wire _04015_;
 wire _04016_;
 wire _04017_;
 wire _04018_;
 wire _04019_;
 wire _04020_;
 wire _04021_;
 wire _04022_;
 wire _04023_;
 wire _04024_;
 wire _04025_;
 wire _04026_;
 wire _04027_;
 wire _04028_;
 wire _04029_;
 wire _04030_;
 wire _04031_;
 wire _04032_;
 wire _04033_;
 wire _04034_;
 wire _04035_;
 wire _04036_;
 wire _04037_;
 wire _04038_;
 wire _04039_;
 wire _04040_;
 wire _04041_;
 wire _04042_;
 wire _04043_;
 wire _04044_;
 wire _04045_;
 wire _04046_;
 wire _04047_;
 wire _04048_;
 wire _04049_;
 wire _04050_;
 wire _04051_;
 wire _04052_;
 wire _04053_;
 wire _04054_;
 wire _04055_;
 wire _04056_;
 wire _04057_;
 wire _04058_;
 wire _04059_;
 wire _04060_;
 wire _04061_;
 wire _04062_;
 wire _04063_;
 wire _04064_;
 wire _04065_;
 wire _04066_;
 wire _04067_;
 wire _04068_;
 wire _04069_;
 wire _04070_;
 wire _04071_;
 wire _04072_;
 wire _04073_;
 wire _04074_;
 wire _04075_;
 wire _04076_;
 wire _04077_;
 wire _04078_;
 wire _04079_;
 wire _04080_;
 wire _04081_;
 wire _04082_;
 wire _04083_;
 wire _04084_;
 wire _04085_;
 wire _04086_;
 wire _04087_;
 wire _04088_;
 wire _04089_;
 wire _04090_;
 wire _04091_;
 wire _04092_;
 wire _04093_;
 wire _04094_;
 wire _04095_;
 wire _04096_;
 wire _04097_;
 wire _04098_;
 wire _04099_;
 wire _04100_;
 wire _04101_;
 wire _04102_;
 wire _04103_;
 wire _04104_;
 wire _04105_;
 wire _04106_;
 wire _04107_;
 wire _04108_;
 wire _04109_;
 wire _04110_;
 wire _04111_;
 wire _04112_;
 wire _04113_;
 wire _04114_;
 wire _04115_;
 wire _04116_;
 wire _04117_;
 wire _04118_;
 wire _04119_;
 wire _04120_;
 wire _04121_;
 wire _04122_;
 wire _04123_;
 wire _04124_;
 wire _04125_;
 wire _04126_;
 wire _04127_;
 wire _04128_;
 wire _04129_;
 wire _04130_;
 wire _04131_;
 wire _04132_;
 wire _04133_;
 wire _04134_;
 wire _04135_;
 wire _04136_;
 wire _04137_;
 wire _04138_;
 wire _04139_;
 wire _04140_;
 wire _04141_;
 wire _04142_;
 wire _04143_;
 wire _04144_;
 wire _04145_;
 wire _04146_;
 wire _04147_;
 wire _04148_;
 wire _04149_;
 wire _04150_;
 wire _04151_;
 wire _04152_;
 wire _04153_;
 wire _04154_;
 wire _04155_;
 wire _04156_;
 wire _04157_;
 wire _04158_;
 wire _04159_;
 wire _04160_;
 wire _04161_;
 wire _04162_;
 wire _04163_;
 wire _04164_;
 wire _04165_;
 wire _04166_;
 wire _04167_;
 wire _04168_;
 wire _04169_;
 wire _04170_;
 wire _04171_;
 wire _04172_;
 wire _04173_;
 wire _04174_;
 wire _04175_;
 wire _04176_;
 wire _04177_;
 wire _04178_;
 wire _04179_;
 wire _04180_;
 wire _04181_;
 wire _04182_;
 wire _04183_;
 wire _04184_;
 wire _04185_;
 wire _04186_;
 wire _04187_;
 wire _04188_;
 wire _04189_;
 wire _04190_;
 wire _04191_;
 wire _04192_;
 wire _04193_;
 wire _04194_;
 wire _04195_;
 wire _04196_;
 wire _04197_;
 wire _04198_;
 wire _04199_;
 wire _04200_;
 wire _04201_;
 wire _04202_;
 wire _04203_;
 wire _04204_;
 wire _04205_;
 wire _04206_;
 wire _04207_;
 wire _04208_;
 wire _04209_;
 wire _04210_;
 wire _04211_;
 wire _04212_;
 wire _04213_;
 wire _04214_;
 wire _04215_;
 wire _04216_;
 wire _04217_;
 wire _04218_;
 wire _04219_;
 wire _04220_;
 wire _04221_;
 wire _04222_;
 wire _04223_;
 wire _04224_;
 wire _04225_;
 wire _04226_;
 wire _04227_;
 wire _04228_;
 wire _04229_;
 wire _04230_;
 wire _04231_;
 wire _04232_;
 wire _04233_;
 wire _04234_;
 wire _04235_;
 wire _04236_;
 wire _04237_;
 wire _04238_;
 wire _04239_;
 wire _04240_;
 wire _04241_;
 wire _04242_;
 wire _04243_;
 wire _04244_;
 wire _04245_;
 wire _04246_;
 wire _04247_;
 wire _04248_;
 wire _04249_;
 wire _04250_;
 wire _04251_;
 wire _04252_;
 wire _04253_;
 wire _04254_;
 wire _04255_;
 wire _04256_;
 wire _04257_;
 wire _04258_;
 wire _04259_;
 wire _04260_;
 wire _04261_;
 wire _04262_;
 wire _04263_;
 wire _04264_;
 wire _04265_;
 wire _04266_;
 wire _04267_;
 wire _04268_;
 wire _04269_;
 wire _04270_;
 wire _04271_;
 wire _04272_;
 wire _04273_;
 wire _04274_;
 wire _04275_;
 wire _04276_;
 wire _04277_;
 wire _04278_;
 wire _04279_;
 wire _04280_;
 wire _04281_;
 wire _04282_;
 wire _04283_;
 wire _04284_;
 wire _04285_;
 wire _04286_;
 wire _04287_;
 wire _04288_;
 wire _04289_;
 wire _04290_;
 wire _04291_;
 wire _04292_;
 wire _04293_;
 wire _04294_;
 wire _04295_;
 wire _04296_;
 wire _04297_;
 wire _04298_;
 wire _04299_;
 wire _04300_;
 wire _04301_;
 wire _04302_;
 wire _04303_;
 wire _04304_;
 wire _04305_;
 wire _04306_;
 wire _04307_;
 wire _04308_;
 wire _04309_;
 wire _04310_;
 wire _04311_;
 wire _04312_;
 wire _04313_;
 wire _04314_;
 wire _04315_;
 wire _04316_;
 wire _04317_;
 wire _04318_;
 wire _04319_;
 wire _04320_;
 wire _04321_;
 wire _04322_;
 wire _04323_;
 wire _04324_;
 wire _04325_;
 wire _04326_;
 wire _04327_;
 wire _04328_;
 wire _04329_;
 wire _04330_;
 wire _04331_;
 wire _04332_;
 wire _04333_;
 wire _04334_;
 wire _04335_;
 wire _04336_;
 wire _04337_;
 wire _04338_;
 wire _04339_;
 wire _04340_;
 wire _04341_;
 wire _04342_;
 wire _04343_;
 wire _04344_;
 wire _04345_;
 wire _04346_;
 wire _04347_;
 wire _04348_;
 wire _04349_;
 wire _04350_;
 wire _04351_;
 wire _04352_;
 wire _04353_;
 wire _04354_;
 wire _04355_;
 wire _04356_;
 wire _04357_;
 wire _04358_;
 wire _04359_;
 wire _04360_;
 wire _04361_;
 wire _04362_;
 wire _04363_;
 wire _04364_;
 wire _04365_;
 wire _04366_;
 wire _04367_;
 wire _04368_;
 wire _04369_;
 wire _04370_;
 wire _04371_;
 wire _04372_;
 wire _04373_;
 wire _04374_;
 wire _04375_;
 wire _04376_;
 wire _04377_;
 wire _04378_;
 wire _04379_;
 wire _04380_;
 wire _04381_;
 wire _04382_;
 wire _04383_;
 wire _04384_;
 wire _04385_;
 wire _04386_;
 wire _04387_;
 wire _04388_;
 wire _04389_;
 wire _04390_;
 wire _04391_;
 wire _04392_;
 wire _04393_;
 wire _04394_;
 wire _04395_;
 wire _04396_;
 wire _04397_;
 wire _04398_;
 wire _04399_;
 wire _04400_;
 wire _04401_;
 wire _04402_;
 wire _04403_;
 wire _04404_;
 wire _04405_;
 wire _04406_;
 wire _04407_;
 wire _04408_;
 wire _04409_;
 wire _04410_;
 wire _04411_;
 wire _04412_;
 wire _04413_;
 wire _04414_;
 wire _04415_;
 wire _04416_;
 wire _04417_;
 wire _04418_;
 wire _04419_;
 wire _04420_;
 wire _04421_;
 wire _04422_;
 wire _04423_;
 wire _04424_;
 wire _04425_;
 wire _04426_;
 wire _04427_;
 wire _04428_;
 wire _04429_;
 wire _04430_;
 wire _04431_;
 wire _04432_;
 wire _04433_;
 wire _04434_;
 wire _04435_;
 wire _04436_;
 wire _04437_;
 wire _04438_;
 wire _04439_;
 wire _04440_;
 wire _04441_;
 wire _04442_;
 wire _04443_;
 wire _04444_;
 wire _04445_;
 wire _04446_;
 wire _04447_;
 wire _04448_;
 wire _04449_;
 wire _04450_;
 wire _04451_;
 wire _04452_;
 wire _04453_;
 wire _04454_;
 wire _04455_;
 wire _04456_;
 wire _04457_;
 wire _04458_;
 wire _04459_;
 wire _04460_;
 wire _04461_;
 wire _04462_;
 wire _04463_;
 wire _04464_;
 wire _04465_;
 wire _04466_;
 wire _04467_;
 wire _04468_;
 wire _04469_;
 wire _04470_;
 wire _04471_;
 wire _04472_;
 wire _04473_;
 wire _04474_;
 wire _04475_;
 wire _04476_;
 wire _04477_;
 wire _04478_;
 wire _04479_;
 wire _04480_;
 wire _04481_;
 wire _04482_;
 wire _04483_;
 wire _04484_;
 wire _04485_;
 wire _04486_;
 wire _04487_;
 wire _04488_;
 wire _04489_;
 wire _04490_;
 wire _04491_;
 wire _04492_;
 wire _04493_;
 wire _04494_;
 wire _04495_;
 wire _04496_;
 wire _04497_;
 wire _04498_;
 wire _04499_;
 wire _04500_;
 wire _04501_;
 wire _04502_;
 wire _04503_;
 wire _04504_;
 wire _04505_;
 wire _04506_;
 wire _04507_;
 wire _04508_;
 wire _04509_;
 wire _04510_;
 wire _04511_;
 wire _04512_;
 wire _04513_;
 wire _04514_;
 wire _04515_;
 wire _04516_;
 wire _04517_;
 wire _04518_;
 wire _04519_;
 wire _04520_;
 wire _04521_;
 wire _04522_;
 wire _04523_;
 wire _04524_;
 wire _04525_;
 wire _04526_;
 wire _04527_;
 wire _04528_;
 wire _04529_;
 wire _04530_;
 wire _04531_;
 wire _04532_;
 wire _04533_;
 wire _04534_;
 wire _04535_;
 wire _04536_;
 wire _04537_;
 wire _04538_;
 wire _04539_;
 wire _04540_;
 wire _04541_;
 wire _04542_;
 wire _04543_;
 wire _04544_;
 wire _04545_;
 wire _04546_;
 wire _04547_;
 wire _04548_;
 wire _04549_;
 wire _04550_;
 wire _04551_;
 wire _04552_;
 wire _04553_;
 wire _04554_;
 wire _04555_;
 wire _04556_;
 wire _04557_;
 wire _04558_;
 wire _04559_;
 wire _04560_;
 wire _04561_;
 wire _04562_;
 wire _04563_;
 wire _04564_;
 wire _04565_;
 wire _04566_;
 wire _04567_;
 wire _04568_;
 wire _04569_;
 wire _04570_;
 wire _04571_;
 wire _04572_;
 wire _04573_;
 wire _04574_;
 wire _04575_;
 wire _04576_;
 wire _04577_;
 wire _04578_;
 wire _04579_;
 wire _04580_;
 wire _04581_;
 wire _04582_;
 wire _04583_;
 wire _04584_;
 wire _04585_;
 wire _04586_;
 wire _04587_;
 wire _04588_;
 wire _04589_;
 wire _04590_;
 wire _04591_;
 wire _04592_;
 wire _04593_;
 wire _04594_;
 wire _04595_;
 wire _04596_;
 wire _04597_;
 wire _04598_;
 wire _04599_;
 wire _04600_;
 wire _04601_;
 wire _04602_;
 wire _04603_;
 wire _04604_;
 wire _04605_;
 wire _04606_;
 wire _04607_;
 wire _04608_;
 wire _04609_;
 wire _04610_;
 wire _04611_;
 wire _04612_;
 wire _04613_;
 wire _04614_;
 wire _04615_;
 wire _04616_;
 wire _04617_;
 wire _04618_;
 wire _04619_;
 wire _04620_;
 wire _04621_;
 wire _04622_;
 wire _04623_;
 wire _04624_;
 wire _04625_;
 wire _04626_;
 wire _04627_;
 wire _04628_;
 wire _04629_;
 wire _04630_;
 wire _04631_;
 wire _04632_;
 wire _04633_;
 wire _04634_;
 wire _04635_;
 wire _04636_;
 wire _04637_;
 wire _04638_;
 wire _04639_;
 wire _04640_;
 wire _04641_;
 wire _04642_;
 wire _04643_;
 wire _04644_;
 wire _04645_;
 wire _04646_;
 wire _04647_;
 wire _04648_;
 wire _04649_;
 wire _04650_;
 wire _04651_;
 wire _04652_;
 wire _04653_;
 wire _04654_;
 wire _04655_;
 wire _04656_;
 wire _04657_;
 wire _04658_;
 wire _04659_;
 wire _04660_;
 wire _04661_;
 wire _04662_;
 wire _04663_;
 wire _04664_;
 wire _04665_;
 wire _04666_;
 wire _04667_;
 wire _04668_;
 wire _04669_;
 wire _04670_;
 wire _04671_;
 wire _04672_;
 wire _04673_;
 wire _04674_;
 wire _04675_;
 wire _04676_;
 wire _04677_;
 wire _04678_;
 wire _04679_;
 wire _04680_;
 wire _04681_;
 wire _04682_;
 wire _04683_;
 wire _04684_;
 wire _04685_;
 wire _04686_;
 wire _04687_;
 wire _04688_;
 wire _04689_;
 wire _04690_;
 wire _04691_;
 wire _04692_;
 wire _04693_;
 wire _04694_;
 wire _04695_;
 wire _04696_;
 wire _04697_;
 wire _04698_;
 wire _04699_;
 wire _04700_;
 wire _04701_;
 wire _04702_;
 wire _04703_;
 wire _04704_;
 wire _04705_;
 wire _04706_;
 wire _04707_;
 wire _04708_;
 wire _04709_;
 wire _04710_;
 wire _04711_;
 wire _04712_;
 wire _04713_;
 wire _04714_;
 wire _04715_;
 wire _04716_;
 wire _04717_;
 wire _04718_;
 wire _04719_;
 wire _04720_;
 wire _04721_;
 wire _04722_;
 wire _04723_;
 wire _04724_;
 wire _04725_;
 wire _04726_;
 wire _04727_;
 wire _04728_;
 wire _04729_;
 wire _04730_;
 wire _04731_;
 wire _04732_;
 wire _04733_;
 wire _04734_;
 wire _04735_;
 wire _04736_;
 wire _04737_;
 wire _04738_;
 wire _04739_;
 wire _04740_;
 wire _04741_;
 wire _04742_;
 wire _04743_;
 wire _04744_;
 wire _04745_;
 wire _04746_;
 wire _04747_;
 wire _04748_;
 wire _04749_;
 wire _04750_;
 wire _04751_;
 wire _04752_;
 wire _04753_;
 wire _04754_;
 wire _04755_;
 wire _04756_;
 wire _04757_;
 wire _04758_;
 wire _04759_;
 wire _04760_;
 wire _04761_;
 wire _04762_;
 wire _04763_;
 wire _04764_;
 wire _04765_;
 wire _04766_;
 wire _04767_;
 wire _04768_;
 wire _04769_;
 wire _04770_;
 wire _04771_;
 wire _04772_;
 wire _04773_;
 wire _04774_;
 wire _04775_;
 wire _04776_;
 wire _04777_;
 wire _04778_;
 wire _04779_;
 wire _04780_;
 wire _04781_;
 wire _04782_;
 wire _04783_;
 wire _04784_;
 wire _04785_;
 wire _04786_;
 wire _04787_;
 wire _04788_;
 wire _04789_;
 wire _04790_;
 wire _04791_;
 wire _04792_;
 wire _04793_;
 wire _04794_;
 wire _04795_;
 wire _04796_;
 wire _04797_;
 wire _04798_;
 wire _04799_;
 wire _04800_;
 wire _04801_;
 wire _04802_;
 wire _04803_;
 wire _04804_;
 wire _04805_;
 wire _04806_;
 wire _04807_;
 wire _04808_;
 wire _04809_;
 wire _04810_;
 wire _04811_;
 wire _04812_;
 wire _04813_;
 wire _04814_;
 wire _04815_;
 wire _04816_;
 wire _04817_;
 wire _04818_;
 wire _04819_;
 wire _04820_;
 wire _04821_;
 wire _04822_;
 wire _04823_;
 wire _04824_;
 wire _04825_;
 wire net1;
 wire net8;
 wire net9;
 wire net11;
 wire net12;
 wire net14;
 wire net15;
 wire net16;
 wire net17;
 wire net20;
 wire net23;
 wire net24;
 wire net27;
 wire net28;
 wire net29;
 wire net33;
 wire net34;
 wire net35;
 wire net47;
 wire net53;
 wire net54;
 wire net55;
 wire net56;
 wire net75;
 wire net76;
 wire net77;
 wire net78;
 wire net79;
 wire net84;
 wire net85;
 wire net86;
 wire net88;
 wire net89;
 wire net91;
 wire net92;
 wire net93;
 wire net94;
 wire net96;
 wire net97;
 wire net99;
 wire net100;
 wire net101;
 wire net102;
 wire net103;
 wire net104;
 wire net105;
 wire net106;
 wire net107;
 wire net108;
 wire net109;
 wire net111;
 wire net112;
 wire net113;
 wire net114;
 wire net115;
 wire net116;
 wire net117;
 wire net118;
 wire net119;
 wire net120;
 wire net121;
 wire net122;
 wire net123;
 wire net124;
 wire net125;
 wire net126;
 wire net130;
 wire net131;
 wire net132;
 wire net133;
 wire net134;
 wire net135;
 wire net136;
 wire net137;
 wire net138;
 wire net139;
 wire net140;
 wire net141;
 wire net142;
 wire net143;
 wire net144;
 wire net145;
 wire net146;
 wire net147;
 wire net148;
 wire net149;
 wire net150;
 wire net151;
 wire net152;
 wire net153;
 wire net154;
 wire net155;
 wire net156;
 wire net157;
 wire net158;
 wire net159;
 wire net160;
 wire net161;
 wire net162;
 wire net163;
 wire net164;
 wire net165;
 wire net166;
 wire net167;
 wire net168;
 wire net169;
 wire net170;
 wire net171;
 wire net172;
 wire net173;
 wire net174;
 wire net175;
 wire net176;
 wire net177;
 wire net178;
 wire net179;
 wire net180;
 wire net181;
 wire net182;
 wire net183;
 wire net184;
 wire net185;
 wire net186;
 wire net187;
 wire net188;
 wire net189;
 wire net190;
 wire net191;
 wire net192;
 wire net193;
 wire net194;
 wire net195;
 wire net196;
 wire net197;
 wire net198;
 wire net199;
 wire net200;
 wire net201;
 wire net202;
 wire net203;
 wire net204;
 wire net205;
 wire net206;
 wire net207;
 wire net208;
 wire net209;
 wire net211;
 wire net212;
 wire net214;
 wire net216;
 wire net218;
 wire net220;
 wire net222;
 wire net224;
 wire net225;
 wire net226;
 wire net227;
 wire net228;
 wire net229;
 wire net230;
 wire net231;
 wire net232;
 wire net233;
 wire net234;
 wire net235;
 wire net237;
 wire net238;
 wire net239;
 wire net240;
 wire net242;
 wire net243;
 wire net245;
 wire net247;
 wire net248;
 wire net249;
 wire net250;
 wire net251;
 wire net252;
 wire net253;
 wire net254;
 wire net255;
 wire net256;
 wire net262;
 wire net265;
 wire net266;
 wire net267;
 wire net269;
 wire net271;
 wire net274;
 wire net275;
 wire net276;
 wire net277;
 wire net279;
 wire net280;
 wire net281;
 wire net282;
 wire net283;
 wire net284;
 wire net285;
 wire net286;
 wire net287;
 wire net289;
 wire net290;
 wire net293;
 wire net295;
 wire net296;
 wire net297;
 wire net298;
 wire net299;
 wire net300;
 wire net301;
 wire net302;
 wire net304;
 wire net307;
 wire net308;
 wire net309;
 wire net310;
 wire net311;
 wire net312;
 wire net313;
 wire net314;
 wire net319;
 wire net324;
 wire net325;
 wire net326;
 wire net327;
 wire net328;
 wire net330;
 wire net332;
 wire net334;
 wire net336;
 wire net339;
 wire net345;
 wire net347;
 wire net348;
 wire net349;
 wire net350;
 wire net353;
 wire net354;
 wire net355;
 wire net356;
 wire net360;
 wire net361;
 wire net362;
 wire net363;
 wire net364;
 wire net365;
 wire net367;
 wire net368;
 wire net371;
 wire net373;
 wire net374;
 wire net375;
 wire net376;
 wire net377;
 wire net378;
 wire net379;
 wire net381;
 wire net382;
 wire net386;
 wire net387;
 wire net389;
 wire net393;
 wire net394;
 wire net395;
 wire net414;
 wire net415;
 wire net419;
 wire net425;
 wire net426;
 wire net441;
 wire net443;
 wire net444;
 wire net445;
 wire net447;
 wire net451;
 wire net456;
 wire net461;
 wire net462;
 wire net464;
 wire net465;
 wire net466;
 wire net467;
 wire net468;
 wire net469;
 wire net470;
 wire net471;
 wire net474;
 wire net475;
 wire net476;
 wire net478;
 wire net479;
 wire net480;
 wire net481;
 wire net482;
 wire net484;
 wire net488;
 wire net489;
 wire net491;
 wire net492;
 wire net493;
 wire net494;
 wire net495;
 wire net496;
 wire net497;
 wire net498;
 wire net499;
 wire net500;
 wire net502;
 wire net507;
 wire net511;
 wire net513;
 wire net515;
 wire net516;
 wire net521;
 wire net522;
 wire net524;
 wire net530;
 wire net536;
 wire net538;
 wire net539;
 wire net541;
 wire net546;
 wire net551;
 wire net552;
 wire net555;
 wire net558;
 wire net559;
 wire net564;
 wire net565;
 wire net566;
 wire net567;
 wire net568;
 wire net569;
 wire net570;
 wire net571;
 wire net572;
 wire net573;
 wire net574;
 wire net577;
 wire net578;
 wire net579;
 wire net580;
 wire net581;
 wire net582;
 wire net584;
 wire net586;
 wire net587;
 wire net588;
 wire net589;
 wire net590;
 wire net591;
 wire net594;
 wire net596;
 wire net598;
 wire net599;
 wire net600;
 wire net602;
 wire net604;
 wire net605;
 wire net607;
 wire net608;
 wire net614;
 wire net616;
 wire net618;
 wire net619;
 wire net620;
 wire net622;
 wire scan_chain_0_in;
 wire scan_chain_1_in;
 wire scan_chain_2_in;
 wire scan_chain_3_in;
 wire net623;
 wire net624;
 wire net625;
 wire net626;
 wire net627;
 wire net628;
 wire net629;
 wire net630;
 wire net631;
 wire net632;
 wire net633;
 wire net634;
 wire net635;
 wire net636;
 wire net637;
 wire net638;
 wire net639;
 wire net640;
 wire net641;
 wire net642;
 wire net643;
 wire net644;
 wire net645;
 wire net646;
 wire net647;
 wire net648;
 wire net649;
 wire net650;
 wire net651;
 wire net652;
 wire net653;
 wire net654;
 wire net655;
 wire net656;
 wire net657;
 wire net658;
 wire net659;
 wire net660;
 wire net661;
 wire net662;
 wire net663;
 wire net664;
 wire net665;
 wire net666;
 wire net667;
 wire net668;
 wire net669;
 wire net670;
 wire net671;
 wire net672;
 wire net673;
 wire net674;
 wire net675;
 wire net676;
 wire net677;
 wire net678;
 wire net679;
 wire net680;
 wire net681;
 wire net682;
 wire net683;
 wire net684;
 wire net685;
 wire net686;
 wire net687;
 wire net688;
 wire net689;
 wire net690;
 wire net691;
 wire net692;
 wire net693;
 wire net694;
 wire net695;
 wire net696;
 wire net697;
 wire net698;
 wire net699;
 wire net700;
 wire net701;
 wire net702;
 wire net703;
 wire net704;
 wire net705;
 wire net706;
 wire net707;
 wire net708;
 wire net709;
 wire net710;
 wire net711;
 wire net712;
 wire net713;
 wire net714;
 wire net715;
 wire net716;
 wire net717;
 wire net718;
 wire net719;
 wire net720;
 wire net721;
 wire net722;
 wire net723;
 wire net724;
 wire net725;
 wire net726;
 wire net727;
 wire net728;
 wire net729;
 wire net730;
 wire net731;
 wire net732;
 wire net733;
 wire net734;
 wire net735;
 wire net736;
 wire net737;
 wire net738;
 wire net739;
 wire net740;
 wire net741;
 wire net742;
 wire net743;
 wire net744;
 wire net745;
 wire net746;
 wire net747;
 wire net748;
 wire net749;
 wire net750;
 wire net751;
 wire net752;
 wire net753;
 wire net754;
 wire net755;
 wire net756;
 wire net757;
 wire net758;
 wire net759;
 wire net760;
 wire net761;
 wire net764;
 wire net766;
 wire net767;
 wire net768;
 wire net769;
 wire net770;
 wire net771;
 wire net772;
 wire net773;
 wire net774;
 wire net775;
 wire net776;
 wire net777;
 wire net778;
 wire net779;
 wire net780;
 wire net781;
 wire net782;
 wire net783;
 wire net784;
 wire net785;
 wire net786;
 wire net787;
 wire net788;
 wire net789;
 wire net790;
 wire net791;
 wire net792;
 wire net793;
 wire net794;
 wire net795;
 wire net796;
 wire net797;
 wire net798;
 wire net799;
 wire net800;
 wire net801;
 wire net802;
 wire net803;
 wire net804;
 wire net805;
 wire net806;
 wire net807;
 wire net808;
 wire net809;
 wire net810;
 wire net811;
 wire net812;
 wire net813;
 wire net814;
 wire net815;
 wire net816;
 wire net817;
 wire net818;
 wire net819;
 wire net820;
 wire net821;
 wire net822;
 wire net823;
 wire net824;
 wire net825;
 wire net826;
 wire net827;
 wire net828;
 wire net829;
 wire net830;
 wire net831;
 wire net832;
 wire net833;
 wire net834;
 wire net835;
 wire net836;
 wire net837;
 wire net838;
 wire net839;
 wire net840;
 wire net841;
 wire net842;
 wire net843;
 wire net844;
 wire net845;
 wire net846;
 wire net847;
 wire net848;
 wire net849;
 wire net850;
 wire net851;
 wire net852;
 wire net853;
 wire net854;
 wire net855;
 wire net856;
 wire net857;
 wire net858;
 wire net859;
 wire net860;
 wire net861;
 wire net862;
 wire net863;
 wire net864;
 wire net865;
 wire net866;
 wire net867;
 wire net868;
 wire net869;
 wire net870;
 wire net871;
 wire net872;
 wire net873;
 wire net874;
 wire net875;
 wire net876;
 wire net877;
 wire net878;
 wire net879;
 wire net880;
 wire net881;
 wire net882;
 wire net883;
 wire net884;
 wire net885;
 wire net886;
 wire net887;
 wire net888;
 wire net889;
 wire net890;
 wire net891;
 wire net892;
 wire net893;
 wire net894;
 wire net895;
 wire net896;
 wire net897;
 wire net898;
 wire net899;
 wire net900;
 wire net901;
 wire net902;
 wire net903;
 wire net904;
 wire net905;
 wire net906;
 wire net907;
 wire net908;
 wire net909;
 wire net910;
 wire net911;
 wire net912;
 wire net913;
 wire net914;
 wire net915;
 wire net916;
 wire net917;
 wire net918;
 wire net919;
 wire net920;
 wire net921;
 wire net922;
 wire net923;
 wire net924;
 wire net925;
 wire net926;
 wire net927;
 wire net928;
 wire net929;
 wire net930;
 wire net931;
 wire net932;
 wire net933;
 wire net934;
 wire net935;
 wire net936;
 wire net937;
 wire net938;
 wire net939;
 wire net940;
 wire net941;
 wire net942;
 wire net943;
 wire net944;
 wire net945;
 wire net946;
 wire net947;
 wire net948;
 wire net949;
 wire net950;
 wire net951;
 wire net952;
 wire net953;
 wire net954;
 wire net955;
 wire net956;
 wire net957;
 wire net958;
 wire net959;
 wire net960;
 wire net961;
 wire net962;
 wire net963;
 wire net964;
 wire net965;
 wire net966;
 wire net967;
 wire net968;
 wire net969;
 wire net970;
 wire net971;
 wire net972;
 wire net973;
 wire net974;
 wire net975;
 wire net976;
 wire net977;
 wire net978;
 wire net979;
 wire net980;
 wire net981;
 wire net982;
 wire net983;
 wire net984;
 wire net985;
 wire net986;
 wire net987;
 wire net988;
 wire net989;
 wire net990;
 wire net991;
 wire net992;
 wire net993;
 wire net994;
 wire net995;
 wire net996;
 wire net997;
 wire net998;
 wire net999;
 wire net1000;
 wire net1001;
 wire net1002;
 wire net1003;
 wire net1004;
 wire net1005;
 wire net1006;
 wire net1007;
 wire net1008;
 wire net1009;
 wire net1010;
 wire net1011;
 wire net1012;
 wire net1013;
 wire net1014;
 wire net1015;
 wire net1016;
 wire net1017;
 wire net1018;
 wire net1019;
 wire net1020;
 wire net1021;
 wire net1022;
 wire net1023;
 wire net1024;
 wire net1025;
 wire net1026;
 wire net1027;
 wire net1028;
 wire net1029;
 wire net1030;
 wire net1031;
 wire net1032;
 wire net1033;
 wire net1034;
 wire net1035;
 wire net1036;
 wire net1037;
 wire net1038;
 wire net1039;
 wire net1040;
 wire net1041;
 wire net1042;
 wire net1043;
 wire net1044;
 wire net1045;
 wire net1046;
 wire net1047;
 wire net1048;
 wire net1049;
 wire net1050;
 wire net1051;
 wire net1052;
 wire net1053;
 wire net1054;
 wire net1055;
 wire net1056;
 wire net1057;
 wire net1058;
 wire net1059;
 wire net1060;
 wire net1061;
 wire net1062;
 wire net1063;
 wire net1064;
 wire net1065;
 wire net1066;
 wire net1067;
 wire net1068;
 wire net1069;
 wire net1070;
 wire net1071;
 wire net1072;
 wire net1073;
 wire net1074;
 wire net1075;
 wire net1076;
 wire net1077;
 wire net1078;
 wire net1079;
 wire net1080;
 wire net1081;
 wire net1082;
 wire net1083;
 wire net1084;
 wire net1085;
 wire net1086;
 wire net1087;
 wire net1088;
 wire net1089;
 wire net1090;
 wire net1091;
 wire net1092;
 wire net1093;
 wire net1094;
 wire net1095;
 wire net1096;
 wire net1097;
 wire net1098;
 wire net1099;
 wire net1100;
 wire net1101;
 wire net1102;
 wire net1103;
 wire net1104;
 wire net1105;
 wire net1106;
 wire net1107;
 wire net1108;
 wire net1109;
 wire net1110;
 wire net1111;
 wire net1112;
 wire net1113;
 wire net1114;
 wire net1115;
 wire net1116;
 wire net1117;
 wire net1118;
 wire net1119;
 wire net1120;
 wire net1121;
 wire net1122;
 wire net1123;
 wire net1124;
 wire net1125;
 wire net1126;
 wire net1127;
 wire net1128;
 wire net1129;
 wire net1130;
 wire net1131;
 wire net1132;
 wire net1133;
 wire net1134;
 wire net1135;
 wire net1136;
 wire net1137;
 wire net1138;
 wire net1139;
 wire net1140;
 wire net1141;
 wire net1142;
 wire net1143;
 wire net1144;
 wire net1145;
 wire net1146;
 wire net1147;
 wire net1148;
 wire net1149;
 wire net1150;
 wire net1151;
 wire net1152;
 wire net1153;
 wire net1154;
 wire net1155;
 wire net1156;
 wire net1157;
 wire net1158;
 wire net1159;
 wire net1160;
 wire net1161;
 wire net1162;
 wire net1163;
 wire net1164;
 wire net1165;
 wire net1166;
 wire net1167;
 wire net1168;
 wire net1169;
 wire net1170;
 wire net1171;
 wire net1172;
 wire net1173;
 wire net1174;
 wire net1175;
 wire net1176;
 wire net1177;
 wire net1178;
 wire net1179;
 wire net1180;
 wire net1181;
 wire net1182;
 wire net1183;
 wire net1184;
 wire net1185;
 wire net1186;
 wire net1187;
 wire net1188;
 wire net1189;
 wire net1190;
 wire net1191;
 wire net1192;
 wire net1193;
 wire net1194;
 wire net1195;
 wire net1196;
 wire net1197;
 wire net1198;
 wire net1199;
 wire net1200;
 wire net1201;
 wire net1202;
 wire net1203;
 wire net1204;
 wire net1205;
 wire net1206;
 wire net1207;
 wire net1208;
 wire net1209;
 wire net1210;
 wire net1211;
 wire net1212;
 wire net1213;
 wire net1214;
 wire net1215;
 wire net1216;
 wire net1217;
 wire net1218;
 wire net1219;
 wire net1220;
 wire net1221;
 wire net1222;
 wire net1223;
 wire net1224;
 wire net1225;
 wire net1226;
 wire net1227;
 wire net1228;
 wire net1229;
 wire net1230;
 wire net1231;
 wire net1232;
 wire net1233;
 wire net1234;
 wire net1235;
 wire net1236;
 wire net1237;
 wire net1238;
 wire net1239;
 wire net1240;
 wire net1241;
 wire net1242;
 wire net1243;
 wire net1244;
 wire net1245;
 wire net1246;
 wire net1247;
 wire net1248;
 wire net1249;
 wire net1250;
 wire net1251;
 wire net1252;
 wire net1253;
 wire net1254;
 wire net1255;
 wire net1256;
 wire net1257;
 wire net1258;
 wire net1259;
 wire net1260;
 wire net1261;
 wire net1262;
 wire net1263;
 wire net1264;
 wire net1265;
 wire net1266;
 wire net1267;
 wire net1268;
 wire net1269;
 wire net1270;
 wire net1271;
 wire net1272;
 wire net1273;
 wire net1274;
 wire net1275;
 wire net1276;
 wire net1277;
 wire net1278;
 wire net1279;
 wire net1280;
 wire net1281;
 wire net1282;
 wire net1283;
 wire net1284;
 wire net1285;
 wire net1286;
 wire net1287;
 wire net1288;
 wire net1289;
 wire net1290;
 wire net1291;
 wire net1292;
 wire net1293;
 wire net1294;
 wire net1295;
 wire net1296;
 wire net1297;
 wire net1298;
 wire net1299;
 wire net1300;
 wire net1301;
 wire net1302;
 wire net1303;
 wire net1304;
 wire net1305;
 wire net1306;
 wire net1307;
 wire net1308;
 wire net1309;
 wire net1310;
 wire net1311;
 wire net1312;
 wire net1313;
 wire net1314;
 wire net1315;
 wire net1316;
 wire net1317;
 wire net1318;
 wire net1319;
 wire net1320;
 wire net1321;
 wire net1322;
 wire net1323;
 wire net1324;
 wire net1325;
 wire net1326;
 wire net1327;
 wire net1328;
 wire net1329;
 wire net1330;
 wire net1331;
 wire net1332;
 wire net1333;
 wire net1334;
 wire net1335;
 wire net1336;
 wire net1337;
 wire net1338;
 wire net1339;
 wire net1340;
 wire net1341;
 wire net1342;
 wire net1343;
 wire net1344;
 wire net1345;
 wire net1346;
 wire net1347;
 wire net1348;
 wire net1349;
 wire net1350;
 wire net1351;
 wire net1352;
 wire net1353;
 wire net1354;
 wire net1355;
 wire net1356;
 wire net1357;
 wire net1358;
 wire net1359;
 wire net1360;
 wire net1361;
 wire net1362;
 wire net1363;
 wire net1364;
 wire net1365;
 wire net1366;
 wire net1367;
 wire net1368;
 wire net1369;
 wire net1370;
 wire net1371;
 wire net1372;
 wire net1373;
 wire net1374;
 wire net1375;
 wire net1376;
 wire net1377;
 wire net1378;
 wire net1379;
 wire net1380;
 wire net1381;
 wire net1382;
 wire net1383;
 wire net1384;
 wire net1385;
 wire net1386;
 wire net1387;
 wire net1388;
 wire net1389;
 wire net1390;
 wire net1391;
 wire net1392;
 wire net1393;
 wire net1394;
 wire net1395;
 wire net1396;
 wire net1397;
 wire net1398;
 wire net1399;
 wire net1400;
 wire net1401;
 wire net1402;
 wire net1403;
 wire net1404;
 wire net1405;
 wire net1406;
 wire net1407;
 wire net1408;
 wire net1409;
 wire net1410;
 wire net1411;
 wire net1412;
 wire net1413;
 wire net1414;
 wire net1415;
 wire net1416;
 wire net1417;
 wire net1418;
 wire net1419;
 wire net1420;
 wire net1421;
 wire net1422;
 wire net1423;
 wire net1424;
 wire net1425;
 wire net1426;
 wire net1427;
 wire net1428;
 wire net1429;
 wire net1430;
 wire net1431;
 wire net1432;
 wire net1433;
 wire net1434;
 wire net1435;
 wire net1436;
 wire net1437;
 wire net1438;
 wire net1439;
 wire net1440;
 wire net1441;
 wire net1442;
 wire net1443;
 wire net1444;
 wire net1445;
 wire net1446;
 wire net1447;
 wire net1448;
 wire net1449;
 wire net1450;
 wire net1451;
 wire net1452;
 wire net1453;
 wire net1454;
 wire net1455;
 wire net1456;
 wire net1457;
 wire net1458;
 wire net1459;
 wire net1460;
 wire net1461;
 wire net1462;
 wire net1463;
 wire net1464;
 wire net1465;
 wire net1466;
 wire net1467;
 wire net1468;
 wire net1469;
 wire net1470;
 wire net1471;
 wire net1472;
 wire net1473;
 wire net1474;
 wire net1475;
 wire net1476;
 wire net1477;
 wire net1478;
 wire net1479;
 wire net1480;
 wire net1481;
 wire net1482;
 wire net1483;
 wire net1484;
 wire net1485;
 wire net1486;
 wire net1487;
 wire net1488;
 wire net1489;
 wire net1490;
 wire net1491;
 wire net1492;
 wire net1493;
 wire net1494;
 wire net1495;
 wire net1496;
 wire net1497;
 wire net1498;
 wire net1499;
 wire net1500;
 wire net1501;
 wire net1502;
 wire net1503;
 wire net1504;
 wire net1505;
 wire net1506;
 wire net1507;
 wire net1508;
 wire net1509;
 wire net1510;
 wire net1511;
 wire net1512;
 wire net1513;
 wire net1514;
 wire net1515;
 wire net1516;
 wire net1517;
 wire net1518;
 wire net1519;
 wire net1520;
 wire net1521;
 wire net1522;
 wire net1523;
 wire net1524;
 wire net1525;
 wire net1526;
 wire net1527;
 wire net1528;
 wire net1529;
 wire net1530;
 wire net1531;
 wire net1532;
 wire net1533;
 wire net1534;
 wire net1535;
 wire net1536;
 wire net1537;
 wire net1538;
 wire net1539;
 wire net1540;
 wire net1541;
 wire net1542;
 wire net1543;
 wire net1544;
 wire net1545;
 wire net1546;
 wire net1547;
 wire net1548;
 wire net1549;
 wire net1550;
 wire net1551;
 wire net1552;
 wire net1553;
 wire net1554;
 wire net1555;
 wire net1556;
 wire net1557;
 wire net1558;
 wire net1559;
 wire net1560;
 wire net1561;
 wire net1562;
 wire net1563;
 wire net1564;
 wire net1565;
 wire net1566;
 wire net1567;
 wire net1568;
 wire net1569;
 wire net1570;
 wire net1571;
 wire net1572;
 wire net1573;
 wire net1574;
 wire net1575;
 wire net1576;
 wire net1577;
 wire net1578;
 wire net1579;
 wire net1580;
 wire net1581;
 wire net1582;
 wire net1583;
 wire net1584;
 wire net1585;
 wire net1586;
 wire net1587;
 wire net1588;
 wire net1589;
 wire net1590;
 wire net1591;
 wire net1592;
 wire net1593;
 wire net1594;
 wire net1595;
 wire net1596;
 wire net1597;
 wire net1598;
 wire net1599;
 wire net1600;
 wire net1601;
 wire net1602;
 wire net1603;
 wire net1604;
 wire net1605;
 wire net1606;
 wire net1607;
 wire net1608;
 wire net1609;
 wire net1610;
 wire net1611;
 wire net1612;
 wire net1613;
 wire net1614;
 wire net1615;
 wire net1616;
 wire net1617;
 wire net1618;
 wire net1619;
 wire net1620;
 wire net1621;
 wire net1622;
 wire net1623;
 wire net1624;
 wire net1625;
 wire net1626;
 wire net1627;
 wire net1628;
 wire net1629;
 wire net1630;
 wire net1631;
 wire net1632;
 wire net1633;
 wire net1634;
 wire net1635;
 wire net1636;
 wire net1637;
 wire net1638;
 wire net1639;
 wire net1640;
 wire net1641;
 wire net1642;
 wire net1643;
 wire net1644;
 wire net1645;
 wire net1646;
 wire net1647;
 wire net1648;
 wire net1649;
 wire net1650;
 wire net1651;
 wire net1652;
 wire net1653;
 wire net1654;
 wire net1655;
 wire net1656;
 wire net1657;
 wire net1658;
 wire net1659;
 wire net1660;
 wire net1661;
 wire net1662;
 wire net1663;
 wire net1664;
 wire net1665;
 wire net1666;
 wire net1667;
 wire net1668;
 wire net1669;
 wire net1670;
 wire net1671;
 wire net1672;
 wire net1673;
 wire net1674;
 wire net1675;
 wire net1676;
 wire net1677;
 wire net1678;
 wire net1679;
 wire net1680;
 wire net1681;
 wire net1682;
 wire net1683;
 wire net1684;
 wire net1685;
 wire net1686;
 wire net1687;
 wire net1688;
 wire net1689;
 wire net1690;
 wire net1691;
 wire net1692;
 wire net1693;
 wire net1694;
 wire net1695;
 wire net1696;
 wire net1697;
 wire net1698;
 wire net1699;
 wire net1700;
 wire net1701;
 wire net1702;
 wire net1703;
 wire net1704;
 wire net1705;
 wire net1706;
 wire net1707;
 wire net1708;
 wire net1709;
 wire net1710;
 wire net1711;
 wire net1712;
 wire net1713;
 wire net1714;
 wire net1715;
 wire net1716;
 wire net1717;
 wire net1718;
 wire net1719;
 wire net1720;
 wire net1721;
 wire net1722;
 wire net1723;
 wire net1724;
 wire net1725;
 wire net1726;
 wire net1727;
 wire net1728;
 wire net1729;
 wire net1730;
 wire net1731;
 wire net1732;
 wire net1733;
 wire net1734;
 wire net1735;
 wire net1736;
 wire net1737;
 wire net1738;
 wire net1739;
 wire net1740;
 wire net1741;
 wire net1742;
 wire net1743;
 wire net1744;
 wire net1745;
 wire net1746;
 wire net1747;
 wire net1748;
 wire net1749;
 wire net1750;
 wire net1751;
 wire net1752;
 wire net1753;
 wire net1754;
 wire net1755;
 wire net1756;
 wire net1757;
 wire net1758;
 wire net1759;
 wire net1760;
 wire net1761;
 wire net1762;
 wire net1763;
 wire net1764;
 wire net1765;
 wire net1766;
 wire net1767;
 wire net1768;
 wire net1769;
 wire net1770;
 wire net1771;
 wire net1772;
 wire net1773;
 wire net1774;
 wire net1775;
 wire net1776;
 wire net1777;
 wire net1778;
 wire net1779;
 wire net1780;
 wire net1781;
 wire net1782;
 wire net1783;
 wire net1784;
 wire net1785;
 wire net1786;
 wire net1787;
 wire net1788;
 wire net1789;
 wire net1790;
 wire net1791;
 wire net1792;
 wire net1793;
 wire net1794;
 wire net1795;
 wire net1796;
 wire net1797;
 wire net1798;
 wire net1799;
 wire net1800;
 wire net1801;
 wire net1802;
 wire net1803;
 wire net1804;
 wire net1805;
 wire net1806;
 wire net1807;
 wire net1808;
 wire net1809;
 wire net1810;
 wire net1811;
 wire net1812;
 wire net1813;
 wire net1814;
 wire net1815;
 wire net1816;
 wire net1817;
 wire net1818;
 wire net1819;
 wire net1820;
 wire net1821;
 wire net1822;
 wire net1823;
 wire net1824;
 wire net1825;
 wire net1826;
 wire net1827;
 wire net1828;
 wire net1829;
 wire net1830;
 wire net1831;
 wire net1832;
 wire net1833;
 wire net1834;
 wire net1835;
 wire net1836;
 wire net1837;
 wire net1838;
 wire net1839;
 wire net1840;
 wire net1841;
 wire net1842;
 wire net1843;
 wire net1844;
 wire net1845;
 wire net1846;
 wire net1847;
 wire net1848;
 wire net1849;
 wire net1850;
 wire net1851;
 wire net1852;
 wire net1853;
 wire net1854;
 wire net1855;
 wire net1856;
 wire net1857;
 wire net1858;
 wire net1860;
 wire net1861;
 wire net1862;
 wire net1863;
 wire net1864;
 wire net1865;
 wire net1866;
 wire net1867;
 wire net1868;
 wire net1869;
 wire net1870;
 wire net1871;
 wire net1873;
 wire net1874;
 wire net1875;
 wire net1876;
 wire net1877;
 wire net1878;
 wire net1880;
 wire net1881;
 wire net1882;
 wire net1883;
 wire net1884;
 wire net1885;
 wire net1887;
 wire net1889;
 wire net1890;
 wire net1891;
 wire net1892;
 wire net1894;
 wire net1895;
 wire net1896;
 wire net1897;
 wire net1898;
 wire net1899;
 wire net1900;
 wire net1901;
 wire net1905;
 wire net1906;
 wire net1908;
 wire net1909;
 wire net1910;
 wire net1911;
 wire net1912;
 wire net1913;
 wire net1914;
 wire net1915;
 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_1_0_0_clk;
 wire clknet_2_0_0_clk;
 wire clknet_0__01838_;
 wire clknet_3_0_0_clk;
 wire clknet_3_1_0_clk;
 wire clknet_2_0__f__01838_;
 wire clknet_2_1__f__01838_;
 wire clknet_2_2__f__01838_;
 wire clknet_2_3__f__01838_;
 wire clknet_4_0__f_clk;
 wire clknet_4_1_0_clk;
 wire clknet_leaf_0__01838_;
 wire clknet_leaf_1__01838_;
 wire clknet_leaf_2__01838_;
 wire clknet_leaf_3__01838_;
 wire clknet_leaf_4__01838_;
 wire clknet_leaf_5__01838_;
 wire clknet_leaf_6__01838_;
 wire clknet_leaf_7__01838_;
 wire clknet_leaf_8__01838_;
 wire clknet_leaf_9__01838_;
 wire clknet_leaf_10__01838_;
 wire clknet_leaf_11__01838_;
 wire clknet_leaf_12__01838_;
 wire clknet_leaf_13__01838_;
 wire clknet_leaf_14__01838_;
 wire clknet_leaf_15__01838_;
 wire clknet_leaf_16__01838_;
 wire clknet_leaf_17__01838_;
 wire clknet_leaf_18__01838_;
 wire clknet_leaf_19__01838_;
 wire clknet_leaf_20__01838_;
 wire clknet_leaf_21__01838_;
 wire clknet_leaf_22__01838_;
 wire clknet_leaf_23__01838_;
 wire clknet_leaf_24__01838_;
 wire clknet_leaf_1_clk;
 wire clknet_leaf_2_clk;
 wire clknet_leaf_3_clk;
 wire clknet_leaf_4_clk;
 wire clknet_leaf_5_clk;
 wire clknet_leaf_6_clk;
 wire clknet_leaf_7_clk;
 wire clknet_leaf_8_clk;
 wire clknet_leaf_9_clk;
 wire clknet_5_0__f_clk;
 wire clknet_leaf_10_clk;
 wire clknet_leaf_11_clk;
 wire clknet_0_ring_clk;
 wire clknet_leaf_0_ring_clk;
 wire clknet_leaf_1_ring_clk;
 wire clknet_leaf_2_ring_clk;
 wire clknet_leaf_3_ring_clk;
 wire clknet_leaf_4_ring_clk;
 wire clknet_leaf_5_ring_clk;
 wire clknet_leaf_6_ring_clk;
 wire memory_clock_0;
 wire memory_clock_1;
 wire memory_clock_2;
 wire memory_clock_3;
 wire memory_clock_4;
 wire memory_clock_5;
 wire memory_clock_6;
 wire memory_clock_7;
 wire net1916;
 wire net1917;
 wire net1918;
 wire net1919;
 wire net1920;
 wire net1921;
 wire net1922;
 wire net1923;
 wire net1924;
 wire net1925;
 wire net1926;
 wire net1927;
 wire net1928;
 wire net1929;
 wire net1930;
 wire net1931;
 wire net1932;
 wire net1933;
 wire net1934;
 wire net1935;
 wire net1936;
 wire net1937;
 wire net1938;
 wire net1940;
 wire net1941;
 wire net1942;
 wire net1943;
 wire net1944;
 wire net1945;
 wire net1946;
 wire net1947;
 wire net1948;
 wire net1949;
 wire net1950;
 wire net1951;
 wire net1952;
 wire net1953;
 wire net1954;
 wire net1955;
 wire net1956;
 wire net1957;
 wire net1958;
 wire net1959;
 wire net1960;
 wire net1961;
 wire net1962;
 wire net1963;
 wire net1964;
 wire net1965;
 wire net1966;
 wire net1967;
 wire net1968;
 wire net1969;
 wire net1970;
 wire net1971;
 wire net1972;
 wire net1973;
 wire net1974;
 wire net1975;
 wire net1976;
 wire net1977;
 wire net1978;
 wire net1979;
 wire net1980;
 wire net1981;
 wire net1982;
 wire net1983;
 wire net1984;
 wire net1985;
 wire net1986;
 wire net1987;
 wire net1988;
 wire net1989;
 wire net1990;
 wire net1991;
 wire net1992;
 wire net1993;
 wire net1994;
 wire net1995;
 wire net1996;
 wire net1997;
 wire net1998;
 wire net1999;
 wire net2000;
 wire net2001;
 wire net2002;
 wire net2003;
 wire net2004;
 wire net2005;
 wire net2006;
 wire net2007;
 wire net2008;
 wire net2009;
 wire net2010;
 wire net2011;
 wire net2012;
 wire net2013;
 wire net2014;
 wire net2015;
 wire net2016;
 wire net2017;
 wire net2018;
 wire net2019;
 wire net2020;
 wire net2021;
 wire net2022;
 wire net2023;
 wire net2024;
 wire net2025;
 wire net2026;
 wire net2027;
 wire net2028;
 wire net2029;
 wire net2030;
 wire net2031;
 wire net2032;
 wire net2033;
 wire net2034;
 wire net2035;
 wire net2036;
 wire net2037;
 wire net2038;
 wire net2039;
 wire net2040;
 wire net2041;
 wire net2042;
 wire net2043;
 wire net2044;
 wire net2045;
 wire net2046;
 wire net2047;
 wire net2048;
 wire net2049;
 wire net2050;
 wire net2051;
 wire net2052;
 wire net2053;
 wire net2054;
 wire net2055;
 wire net2056;
 wire net2057;
 wire net2058;
 wire net2059;
 wire net2060;
 wire net2061;
 wire net2062;
 wire net2063;
 wire net2064;
 wire net2065;
 wire net2066;
 wire net2067;
 wire net2068;
 wire net2069;
 wire net2070;
 wire net2071;
 wire net2072;
 wire net2073;
 wire net2074;
 wire net2075;
 wire net2076;
 wire net2077;
 wire net2078;
 wire net2079;
 wire net2080;
 wire net2081;
 wire net2082;
 wire net2083;
 wire net2084;
 wire net2085;
 wire net2086;
 wire net2087;
 wire net2088;
 wire net2089;
 wire net2090;
 wire net2091;
 wire net2092;
 wire net2093;
 wire net2094;
 wire net2095;
 wire net2096;
 wire net2097;
 wire net2098;
 wire net2099;
 wire net2100;
 wire net2101;
 wire net2102;
 wire net2103;
 wire net2104;
 wire net2105;
 wire net2106;
 wire net2107;
 wire net2108;
 wire net2109;
 wire net2110;
 wire net2111;
 wire net2112;
 wire net2113;
 wire net2114;
 wire net2115;
 wire net2116;
 wire net2117;
 wire net2118;
 wire net2119;
 wire net2120;
 wire net2121;
 wire net2122;
 wire net2123;
 wire net2124;
 wire net2125;
 wire net2126;
 wire net2127;
 wire net2128;
 wire net2129;
 wire net2130;
 wire net2131;
 wire net2132;
 wire net2133;
 wire net2134;
 wire net2135;
 wire net2136;
 wire net2137;
 wire net2138;
 wire net2139;
 wire net2140;
 wire net2141;
 wire net2142;
 wire net2143;
 wire net2144;
 wire net2145;
 wire net2146;
 wire net2147;
 wire net2148;
 wire net2149;
 wire net2150;
 wire net2151;
 wire net2152;
 wire net2153;
 wire net2154;
 wire net2155;
 wire net2156;
 wire net2157;
 wire net2158;
 wire net2159;
 wire net2160;
 wire net2161;
 wire net2162;
 wire net2163;
 wire net2164;
 wire net2165;
 wire net2166;
 wire net2167;
 wire net2168;
 wire net2169;
 wire net2170;
 wire net2171;
 wire net2172;
 wire net2173;
 wire net2174;
 wire net2175;
 wire net2176;
 wire net2177;
 wire net2178;
 wire net2179;
 wire net2180;
 wire net2181;
 wire net2182;
 wire net2183;
 wire net2184;
 wire net2185;
 wire net2186;
 wire net2187;
 wire net2188;
 wire net2189;
 wire net2190;
 wire net2191;
 wire net2192;
 wire net2193;
 wire net2194;
 wire net2195;
 wire net2196;
 wire net2197;
 wire net2198;
 wire net2199;
 wire net2200;
 wire net2201;
 wire net2202;
 wire net2203;
 wire net2204;
 wire net2205;
 wire net2206;
 wire net2207;
 wire net2208;
 wire net2209;
 wire net2210;
 wire net2211;
 wire net2212;
 wire net2213;
 wire net2214;
 wire net2215;
 wire net2216;
 wire net2217;
 wire net2218;
 wire net2219;
 wire net2220;
 wire net2221;
 wire net2222;
 wire net2223;
 wire net2224;
 wire net2225;
 wire net2226;
 wire net2227;
 wire net2228;
 wire net2229;
 wire net2230;
 wire net2231;
 wire net2232;
 wire net2233;
 wire net2234;
 wire net2235;
 wire net2236;
 wire net2237;
 wire net2238;
 wire net2239;
 wire net2240;
 wire net2241;
 wire net2242;
 wire net2243;
 wire net2244;
 wire net2245;
 wire net2246;
 wire net2247;
 wire net2248;
 wire net2249;
 wire net2250;
 wire net2251;
 wire net2252;
 wire net2253;
 wire net2254;
 wire net2255;
 wire net2256;
 wire net2257;
 wire net2258;
 wire net2259;
 wire net2260;
 wire net2261;
 wire net2262;
 wire net2263;
 wire net2264;
 wire net2265;
 wire net2266;
 wire net2267;
 wire net2268;
 wire net2269;
 wire net2270;
 wire net2271;
 wire net2272;
 wire net2273;
 wire net2274;
 wire net2275;
 wire net2276;
 wire net2277;
 wire net2278;
 wire net2279;
 wire net2280;
 wire net2281;
 wire net2282;
 wire net2283;
 wire net2284;
 wire net2285;
 wire net2286;
 wire net2287;
 wire net2288;
 wire net2289;
 wire net2290;
 wire net2291;
 wire net2292;
 wire net2293;
 wire net2294;
 wire net2295;
 wire net2296;
 wire net2297;
 wire net2298;
 wire net2299;
 wire net2300;
 wire net2301;
 wire net2302;
 wire net2303;
 wire net2304;
 wire net2305;
 wire net2306;
 wire net2307;
 wire net2308;
 wire net2309;
 wire net2310;
 wire net2311;
 wire net2312;
 wire net2313;
 wire net2314;
 wire net2315;
 wire net2316;
 wire net2317;
 wire net2318;
 wire net2319;
 wire net2320;
 wire net2321;
 wire net2322;
 wire net2323;
 wire net2324;
 wire net2325;
 wire net2326;
 wire net2327;
 wire net2328;
 wire net2329;
 wire net2330;
 wire net2331;
 wire net2332;
 wire net2333;
 wire net2334;
 wire net2335;
 wire net2336;
 wire net2337;
 wire net2338;
 wire net2339;
 wire net2340;
 wire net2341;
 wire net2342;
 wire net2343;
 wire net2344;
 wire net2345;
 wire net2346;
 wire net2347;
 wire net2348;
 wire net2349;
 wire net2350;
 wire net2351;
 wire net2352;
 wire net2353;
 wire net2354;
 wire net2355;
 wire net2356;
 wire net2357;
 wire net2358;
 wire net2359;
 wire net2360;
 wire net2361;
 wire net2362;
 wire net2363;
 wire net2364;
 wire net2365;
 wire net2366;
 wire net2367;
 wire net2368;
 wire net2369;
 wire net2370;
 wire net2371;
 wire net2372;
 wire net2373;
 wire net2374;
 wire net2375;
 wire net2376;
 wire net2377;
 wire net2378;
 wire net2379;
 wire net2380;
 wire net2381;
 wire net2382;
 wire net2383;
 wire net2384;
 wire net2385;
 wire net2386;
 wire net2387;
 wire net2388;
 wire net2389;
 wire net2390;
 wire net2391;
 wire net2392;
 wire net2393;
 wire net2394;
 wire net2395;
 wire net2396;
 wire net2397;
 wire net2398;
 wire net2399;
 wire net2400;
 wire net2401;
 wire net2402;
 wire net2403;
 wire net2410;
 wire net2411;
 wire net2412;
 wire net2413;
 wire net2414;
 wire net2415;
 wire net2416;
 wire net2417;
 wire net2418;
 wire net2419;
 wire net2420;
 wire net2421;
 wire net2422;
 wire net2423;
 wire net2424;
 wire net2425;
 wire net2426;
 wire net2427;
 wire net2428;
 wire net2429;
 wire net2430;
 wire net2431;
 wire net2432;
 wire net2433;
 wire net2434;
 wire net2435;
 wire net2436;
 wire net2437;
 wire net2438;
 wire net2439;
 wire net2440;
 wire net2441;
 wire net2442;
 wire net2443;
 wire net2444;
 wire net2445;
 wire net2446;
 wire net2447;
 wire net2448;
 wire net2449;
 wire net2450;
 wire net2451;
 wire net2452;
 wire net2453;
 wire net2454;
 wire net2455;
 wire net2456;
 wire net2457;
 wire net2458;
 wire net2459;
 wire net2460;
 wire net2461;
 wire net2462;
 wire net2463;
 wire net2464;
 wire net2465;
 wire net2466;
 wire net2467;
 wire net2468;
 wire net2469;
 wire net2470;
 wire net2471;
 wire net2472;
 wire net2473;
 wire net2474;
 wire net2475;
 wire net2476;
 wire net2477;
 wire net2478;
 wire net2479;
 wire net2480;
 wire net2481;
 wire net2482;
 wire net2483;
 wire net2484;
 wire net2485;
 wire net2486;
 wire net2487;
 wire net2488;
 wire net2489;
 wire net2490;
 wire net2491;
 wire net2492;
 wire net2493;
 wire net2494;
 wire net2495;
 wire net2496;
 wire net2497;
 wire net2498;
 wire net2499;
 wire net2500;
 wire net2501;
 wire net2502;
 wire net2503;
 wire net2504;
 wire net2505;
 wire net2506;
 wire net2507;
 wire net2508;
 wire net2509;
 wire net2510;
 wire net2511;
 wire net2512;
 wire net2513;
 wire net2514;
 wire net2515;
 wire net2516;
 wire net2517;
 wire net2518;
 wire net2519;
 wire net2520;
 wire net2521;
 wire net2522;
 wire net2523;
 wire net2524;
 wire net2525;
 wire net2526;
 wire net2527;
 wire net2528;
 wire net2529;
 wire net2530;
 wire net2531;
 wire net2532;
 wire net2533;
 wire net2534;
 wire net2535;
 wire net2536;
 wire net2537;
 wire net2538;
 wire net2539;
 wire net2540;
 wire net2541;
 wire net2542;
 wire net2543;
 wire net2544;
 wire net2545;
 wire net2546;
 wire net2547;
 wire net2548;
 wire net2549;
 wire net2550;
 wire net2551;
 wire net2552;
 wire net2553;
 wire net2554;
 wire net2555;
 wire net2556;
 wire net2557;
 wire net2558;
 wire net2559;
 wire net2560;
 wire net2561;
 wire net2562;
 wire net2563;
 wire net2564;
 wire net2565;
 wire net2566;
 wire net2567;
 wire net2568;
 wire net2569;
 wire net2570;
 wire net2571;
 wire net2572;
 wire net2573;
 wire net2574;
 wire net2575;
 wire net2576;
 wire net2577;
 wire net2578;
 wire net2579;
 wire net2580;
 wire net2581;
 wire net2582;
 wire net2583;
 wire net2584;
 wire net2585;
 wire net2586;
 wire net2587;
 wire net2588;
 wire net2589;
 wire net2590;
 wire net2591;
 wire net2592;
 wire net2593;
 wire net2594;
 wire net2595;
 wire net2596;
 wire net2597;
 wire net2598;
 wire net2599;
 wire net2600;
 wire net2601;
 wire net2602;
 wire net2603;
 wire net2604;
 wire net2605;
 wire net2606;
 wire net2607;
 wire net2608;
 wire net2609;
 wire net2610;
 wire net2611;
 wire net2612;
 wire net2613;
 wire net2614;
 wire net2615;
 wire net2616;
 wire net2617;
 wire net2618;
 wire net2619;
 wire net2620;
 wire net2621;
 wire net2622;
 wire net2623;
 wire net2624;
 wire net2625;
 wire net2626;
 wire net2627;
 wire net2628;
 wire net2629;
 wire net2630;
 wire net2631;
 wire net2632;
 wire net2633;
 wire net2634;
 wire net2635;
 wire net2636;
 wire net2637;
 wire net2638;
 wire net2639;

 INVx1_ASAP7_75t_L _04826_ (.A(_00001_),
    .Y(net1052));
 INVx1_ASAP7_75t_SL _04827_ (.A(_00002_),
    .Y(net1079));
 INVx1_ASAP7_75t_SL _04828_ (.A(_00003_),
    .Y(net1090));
 INVx1_ASAP7_75t_SL _04829_ (.A(_00004_),
    .Y(net1101));
 INVx1_ASAP7_75t_L _04830_ (.A(_00005_),
    .Y(net1112));
 INVx1_ASAP7_75t_L _04831_ (.A(_00006_),
    .Y(net1123));
 INVx1_ASAP7_75t_SL _04832_ (.A(_00007_),
    .Y(net1134));
 INVx1_ASAP7_75t_SL _04833_ (.A(_00008_),
    .Y(net1145));
 INVx1_ASAP7_75t_SL _04834_ (.A(_00009_),
    .Y(net1156));
 INVx1_ASAP7_75t_SL _04835_ (.A(_00010_),
    .Y(net1167));
 INVx1_ASAP7_75t_L _04836_ (.A(_00011_),
    .Y(net1063));
 INVx1_ASAP7_75t_L _04837_ (.A(_00012_),
    .Y(net1070));
 INVx1_ASAP7_75t_L _04838_ (.A(_00013_),
    .Y(net1071));
 INVx1_ASAP7_75t_L _04839_ (.A(_00014_),
    .Y(net1072));
 INVx1_ASAP7_75t_L _04840_ (.A(_00015_),
    .Y(net1073));
 INVx1_ASAP7_75t_L _04841_ (.A(_00016_),
    .Y(net1074));
 INVx1_ASAP7_75t_SL _04842_ (.A(_00017_),
    .Y(net1075));
 INVx1_ASAP7_75t_L _04843_ (.A(_00018_),
    .Y(net1076));
 INVx1_ASAP7_75t_L _04844_ (.A(_00019_),
    .Y(net1077));
 INVx1_ASAP7_75t_L _04845_ (.A(_00020_),
    .Y(net1078));
 INVx1_ASAP7_75t_SL _04846_ (.A(_00021_),
    .Y(net1080));
 INVx1_ASAP7_75t_L _04847_ (.A(_00022_),
    .Y(net1081));
 INVx1_ASAP7_75t_SL _04848_ (.A(_00023_),
    .Y(net1082));
 INVx1_ASAP7_75t_L _04849_ (.A(_00024_),
    .Y(net1083));
 INVx1_ASAP7_75t_SL _04850_ (.A(_00025_),
    .Y(net1084));
 INVx1_ASAP7_75t_L _04851_ (.A(_00026_),
    .Y(net1085));
 INVx1_ASAP7_75t_SL _04852_ (.A(_00027_),
    .Y(net1086));
 INVx1_ASAP7_75t_SL _04853_ (.A(_00028_),
    .Y(net1087));
 INVx1_ASAP7_75t_L _04854_ (.A(_00029_),
    .Y(net1088));
 INVx1_ASAP7_75t_L _04855_ (.A(_00030_),
    .Y(net1089));
 INVx1_ASAP7_75t_L _04856_ (.A(_00031_),
    .Y(net1091));
 INVx1_ASAP7_75t_L _04857_ (.A(_00032_),
    .Y(net1092));
 INVx1_ASAP7_75t_L _04858_ (.A(_00033_),
    .Y(net1093));
 INVx1_ASAP7_75t_L _04859_ (.A(_00034_),
    .Y(net1094));
 INVx1_ASAP7_75t_SL _04860_ (.A(_00035_),
    .Y(net1095));
 INVx1_ASAP7_75t_L _04861_ (.A(_00036_),
    .Y(net1096));
 INVx1_ASAP7_75t_L _04862_ (.A(_00037_),
    .Y(net1097));
 INVx1_ASAP7_75t_L _04863_ (.A(_00038_),
    .Y(net1098));
 INVx1_ASAP7_75t_L _04864_ (.A(_00039_),
    .Y(net1099));
 INVx1_ASAP7_75t_SL _04865_ (.A(_00040_),
    .Y(net1100));
 INVx1_ASAP7_75t_L _04866_ (.A(_00041_),
    .Y(net1102));
 INVx1_ASAP7_75t_SL _04867_ (.A(_00042_),
    .Y(net1103));
 INVx1_ASAP7_75t_SL _04868_ (.A(_00043_),
    .Y(net1104));
 INVx1_ASAP7_75t_L _04869_ (.A(_00044_),
    .Y(net1105));
 INVx1_ASAP7_75t_SL _04870_ (.A(_00045_),
    .Y(net1106));
 INVx1_ASAP7_75t_SL _04871_ (.A(_00046_),
    .Y(net1107));
 INVx1_ASAP7_75t_SL _04872_ (.A(_00047_),
    .Y(net1108));
 INVx1_ASAP7_75t_L _04873_ (.A(_00048_),
    .Y(net1109));
 INVx1_ASAP7_75t_SL _04874_ (.A(_00049_),
    .Y(net1110));
 INVx1_ASAP7_75t_L _04875_ (.A(_00050_),
    .Y(net1111));
 INVx1_ASAP7_75t_SL _04876_ (.A(_00051_),
    .Y(net1113));
 INVx1_ASAP7_75t_SL _04877_ (.A(_00052_),
    .Y(net1114));
 INVx1_ASAP7_75t_L _04878_ (.A(_00053_),
    .Y(net1115));
 INVx1_ASAP7_75t_SL _04879_ (.A(_00054_),
    .Y(net1116));
 INVx1_ASAP7_75t_L _04880_ (.A(_00055_),
    .Y(net1117));
 INVx1_ASAP7_75t_SL _04881_ (.A(_00056_),
    .Y(net1118));
 INVx1_ASAP7_75t_SL _04882_ (.A(_00057_),
    .Y(net1119));
 INVx1_ASAP7_75t_SL _04883_ (.A(_00058_),
    .Y(net1120));
 INVx1_ASAP7_75t_L _04884_ (.A(_00059_),
    .Y(net1121));
 INVx1_ASAP7_75t_L _04885_ (.A(_00060_),
    .Y(net1122));
 INVx1_ASAP7_75t_SL _04886_ (.A(_00061_),
    .Y(net1124));
 INVx1_ASAP7_75t_SL _04887_ (.A(_00062_),
    .Y(net1125));
 INVx1_ASAP7_75t_SL _04888_ (.A(_00063_),
    .Y(net1126));
 INVx1_ASAP7_75t_SL _04889_ (.A(_00064_),
    .Y(net1127));
 INVx1_ASAP7_75t_SL _04890_ (.A(_00065_),
    .Y(net1128));
 INVx1_ASAP7_75t_L _04891_ (.A(_00066_),
    .Y(net1129));
 INVx1_ASAP7_75t_SL _04892_ (.A(_00067_),
    .Y(net1130));
 INVx1_ASAP7_75t_L _04893_ (.A(_00068_),
    .Y(net1131));
 INVx1_ASAP7_75t_L _04894_ (.A(_00069_),
    .Y(net1132));
 INVx1_ASAP7_75t_L _04895_ (.A(_00070_),
    .Y(net1133));
 INVx1_ASAP7_75t_L _04896_ (.A(_00071_),
    .Y(net1135));
 INVx1_ASAP7_75t_L _04897_ (.A(_00072_),
    .Y(net1136));
 INVx1_ASAP7_75t_L _04898_ (.A(_00073_),
    .Y(net1137));
 INVx1_ASAP7_75t_L _04899_ (.A(_00074_),
    .Y(net1138));
 INVx1_ASAP7_75t_L _04900_ (.A(_00075_),
    .Y(net1139));
 INVx1_ASAP7_75t_L _04901_ (.A(_00076_),
    .Y(net1140));
 INVx1_ASAP7_75t_L _04902_ (.A(_00077_),
    .Y(net1141));
 INVx1_ASAP7_75t_SL _04903_ (.A(_00078_),
    .Y(net1142));
 INVx1_ASAP7_75t_L _04904_ (.A(_00079_),
    .Y(net1143));
 INVx1_ASAP7_75t_L _04905_ (.A(_00080_),
    .Y(net1144));
 INVx1_ASAP7_75t_SL _04906_ (.A(_00081_),
    .Y(net1146));
 INVx1_ASAP7_75t_L _04907_ (.A(_00082_),
    .Y(net1147));
 INVx1_ASAP7_75t_L _04908_ (.A(_00083_),
    .Y(net1148));
 INVx1_ASAP7_75t_L _04909_ (.A(_00084_),
    .Y(net1149));
 INVx1_ASAP7_75t_L _04910_ (.A(_00085_),
    .Y(net1150));
 INVx1_ASAP7_75t_L _04911_ (.A(_00086_),
    .Y(net1151));
 INVx1_ASAP7_75t_SL _04912_ (.A(_00087_),
    .Y(net1152));
 INVx1_ASAP7_75t_L _04913_ (.A(_00088_),
    .Y(net1153));
 INVx1_ASAP7_75t_SL _04914_ (.A(_00089_),
    .Y(net1154));
 INVx1_ASAP7_75t_L _04915_ (.A(_00090_),
    .Y(net1155));
 INVx1_ASAP7_75t_L _04916_ (.A(_00091_),
    .Y(net1157));
 INVx1_ASAP7_75t_SL _04917_ (.A(_00092_),
    .Y(net1158));
 INVx1_ASAP7_75t_SL _04918_ (.A(_00093_),
    .Y(net1159));
 INVx1_ASAP7_75t_SL _04919_ (.A(_00094_),
    .Y(net1160));
 INVx1_ASAP7_75t_SL _04920_ (.A(_00095_),
    .Y(net1161));
 INVx1_ASAP7_75t_L _04921_ (.A(_00096_),
    .Y(net1162));
 INVx1_ASAP7_75t_SL _04922_ (.A(_00097_),
    .Y(net1163));
 INVx1_ASAP7_75t_L _04923_ (.A(_00098_),
    .Y(net1164));
 INVx1_ASAP7_75t_L _04924_ (.A(_00099_),
    .Y(net1165));
 INVx1_ASAP7_75t_SL _04925_ (.A(_00100_),
    .Y(net1166));
 INVx1_ASAP7_75t_SL _04926_ (.A(_00101_),
    .Y(net1053));
 INVx1_ASAP7_75t_SL _04927_ (.A(_00102_),
    .Y(net1054));
 INVx1_ASAP7_75t_SL _04928_ (.A(_00103_),
    .Y(net1055));
 INVx1_ASAP7_75t_SL _04929_ (.A(_00104_),
    .Y(net1056));
 INVx1_ASAP7_75t_L _04930_ (.A(_00105_),
    .Y(net1057));
 INVx1_ASAP7_75t_L _04931_ (.A(_00106_),
    .Y(net1058));
 INVx1_ASAP7_75t_L _04932_ (.A(_00107_),
    .Y(net1059));
 INVx1_ASAP7_75t_L _04933_ (.A(_00108_),
    .Y(net1060));
 INVx1_ASAP7_75t_L _04934_ (.A(_00109_),
    .Y(net1061));
 INVx1_ASAP7_75t_SL _04935_ (.A(_00110_),
    .Y(net1062));
 INVx1_ASAP7_75t_L _04936_ (.A(_00111_),
    .Y(net1064));
 INVx1_ASAP7_75t_SL _04937_ (.A(_00112_),
    .Y(net1065));
 INVx1_ASAP7_75t_L _04938_ (.A(_00113_),
    .Y(net1066));
 INVx1_ASAP7_75t_SL _04939_ (.A(_00114_),
    .Y(net1067));
 INVx1_ASAP7_75t_SL _04940_ (.A(_00115_),
    .Y(net1068));
 INVx1_ASAP7_75t_L _04941_ (.A(_00116_),
    .Y(net1069));
 INVx1_ASAP7_75t_L _04942_ (.A(_00424_),
    .Y(net935));
 INVx1_ASAP7_75t_L _04943_ (.A(_00425_),
    .Y(net962));
 INVx1_ASAP7_75t_SL _04944_ (.A(_00426_),
    .Y(net973));
 INVx1_ASAP7_75t_SL _04945_ (.A(_00427_),
    .Y(net984));
 INVx1_ASAP7_75t_L _04946_ (.A(_00428_),
    .Y(net995));
 INVx1_ASAP7_75t_SL _04947_ (.A(_00429_),
    .Y(net1006));
 INVx1_ASAP7_75t_L _04948_ (.A(_00430_),
    .Y(net1017));
 INVx1_ASAP7_75t_L _04949_ (.A(_00431_),
    .Y(net1028));
 INVx1_ASAP7_75t_L _04950_ (.A(_00432_),
    .Y(net1039));
 INVx1_ASAP7_75t_L _04951_ (.A(_00433_),
    .Y(net1050));
 INVx1_ASAP7_75t_L _04952_ (.A(_00434_),
    .Y(net946));
 INVx1_ASAP7_75t_L _04953_ (.A(_00435_),
    .Y(net953));
 INVx1_ASAP7_75t_L _04954_ (.A(_00436_),
    .Y(net954));
 INVx1_ASAP7_75t_L _04955_ (.A(_00437_),
    .Y(net955));
 INVx1_ASAP7_75t_L _04956_ (.A(_00438_),
    .Y(net956));
 INVx1_ASAP7_75t_L _04957_ (.A(_00439_),
    .Y(net957));
 INVx1_ASAP7_75t_L _04958_ (.A(_00440_),
    .Y(net958));
 INVx1_ASAP7_75t_L _04959_ (.A(_00441_),
    .Y(net959));
 INVx1_ASAP7_75t_L _04960_ (.A(_00442_),
    .Y(net960));
 INVx1_ASAP7_75t_L _04961_ (.A(_00443_),
    .Y(net961));
 INVx1_ASAP7_75t_L _04962_ (.A(_00444_),
    .Y(net963));
 INVx1_ASAP7_75t_SL _04963_ (.A(_00445_),
    .Y(net964));
 INVx1_ASAP7_75t_L _04964_ (.A(_00446_),
    .Y(net965));
 INVx1_ASAP7_75t_L _04965_ (.A(_00447_),
    .Y(net966));
 INVx1_ASAP7_75t_L _04966_ (.A(_00448_),
    .Y(net967));
 INVx1_ASAP7_75t_L _04967_ (.A(_00449_),
    .Y(net968));
 INVx1_ASAP7_75t_L _04968_ (.A(_00450_),
    .Y(net969));
 INVx1_ASAP7_75t_L _04969_ (.A(_00451_),
    .Y(net970));
 INVx1_ASAP7_75t_L _04970_ (.A(_00452_),
    .Y(net971));
 INVx1_ASAP7_75t_L _04971_ (.A(_00453_),
    .Y(net972));
 INVx1_ASAP7_75t_L _04972_ (.A(_00454_),
    .Y(net974));
 INVx1_ASAP7_75t_L _04973_ (.A(_00455_),
    .Y(net975));
 INVx1_ASAP7_75t_L _04974_ (.A(_00456_),
    .Y(net976));
 INVx1_ASAP7_75t_L _04975_ (.A(_00457_),
    .Y(net977));
 INVx1_ASAP7_75t_L _04976_ (.A(_00458_),
    .Y(net978));
 INVx1_ASAP7_75t_L _04977_ (.A(_00459_),
    .Y(net979));
 INVx1_ASAP7_75t_L _04978_ (.A(_00460_),
    .Y(net980));
 INVx1_ASAP7_75t_L _04979_ (.A(_00461_),
    .Y(net981));
 INVx1_ASAP7_75t_L _04980_ (.A(_00462_),
    .Y(net982));
 INVx1_ASAP7_75t_L _04981_ (.A(_00463_),
    .Y(net983));
 INVx1_ASAP7_75t_L _04982_ (.A(_00464_),
    .Y(net985));
 INVx1_ASAP7_75t_SL _04983_ (.A(_00465_),
    .Y(net986));
 INVx1_ASAP7_75t_L _04984_ (.A(_00466_),
    .Y(net987));
 INVx1_ASAP7_75t_L _04985_ (.A(_00467_),
    .Y(net988));
 INVx1_ASAP7_75t_L _04986_ (.A(_00468_),
    .Y(net989));
 INVx1_ASAP7_75t_L _04987_ (.A(_00469_),
    .Y(net990));
 INVx1_ASAP7_75t_L _04988_ (.A(_00470_),
    .Y(net991));
 INVx1_ASAP7_75t_L _04989_ (.A(_00471_),
    .Y(net992));
 INVx1_ASAP7_75t_L _04990_ (.A(_00472_),
    .Y(net993));
 INVx1_ASAP7_75t_L _04991_ (.A(_00473_),
    .Y(net994));
 INVx1_ASAP7_75t_L _04992_ (.A(_00474_),
    .Y(net996));
 INVx1_ASAP7_75t_L _04993_ (.A(_00475_),
    .Y(net997));
 INVx1_ASAP7_75t_L _04994_ (.A(_00476_),
    .Y(net998));
 INVx1_ASAP7_75t_L _04995_ (.A(_00477_),
    .Y(net999));
 INVx1_ASAP7_75t_L _04996_ (.A(_00478_),
    .Y(net1000));
 INVx1_ASAP7_75t_L _04997_ (.A(_00479_),
    .Y(net1001));
 INVx1_ASAP7_75t_L _04998_ (.A(_00480_),
    .Y(net1002));
 INVx1_ASAP7_75t_SL _04999_ (.A(_00481_),
    .Y(net1003));
 INVx1_ASAP7_75t_L _05000_ (.A(_00482_),
    .Y(net1004));
 INVx1_ASAP7_75t_L _05001_ (.A(_00483_),
    .Y(net1005));
 INVx1_ASAP7_75t_L _05002_ (.A(_00484_),
    .Y(net1007));
 INVx1_ASAP7_75t_L _05003_ (.A(_00485_),
    .Y(net1008));
 INVx1_ASAP7_75t_L _05004_ (.A(_00486_),
    .Y(net1009));
 INVx1_ASAP7_75t_L _05005_ (.A(_00487_),
    .Y(net1010));
 INVx1_ASAP7_75t_L _05006_ (.A(_00488_),
    .Y(net1011));
 INVx1_ASAP7_75t_L _05007_ (.A(_00489_),
    .Y(net1012));
 INVx1_ASAP7_75t_SL _05008_ (.A(_00490_),
    .Y(net1013));
 INVx1_ASAP7_75t_L _05009_ (.A(_00491_),
    .Y(net1014));
 INVx1_ASAP7_75t_SL _05010_ (.A(_00492_),
    .Y(net1015));
 INVx1_ASAP7_75t_L _05011_ (.A(_00493_),
    .Y(net1016));
 INVx1_ASAP7_75t_SL _05012_ (.A(_00494_),
    .Y(net1018));
 INVx1_ASAP7_75t_SL _05013_ (.A(_00495_),
    .Y(net1019));
 INVx1_ASAP7_75t_L _05014_ (.A(_00496_),
    .Y(net1020));
 INVx1_ASAP7_75t_SL _05015_ (.A(_00497_),
    .Y(net1021));
 INVx1_ASAP7_75t_SL _05016_ (.A(_00498_),
    .Y(net1022));
 INVx1_ASAP7_75t_L _05017_ (.A(_00499_),
    .Y(net1023));
 INVx1_ASAP7_75t_L _05018_ (.A(_00500_),
    .Y(net1024));
 INVx1_ASAP7_75t_L _05019_ (.A(_00501_),
    .Y(net1025));
 INVx1_ASAP7_75t_SL _05020_ (.A(_00502_),
    .Y(net1026));
 INVx1_ASAP7_75t_SL _05021_ (.A(_00503_),
    .Y(net1027));
 INVx1_ASAP7_75t_L _05022_ (.A(_00504_),
    .Y(net1029));
 INVx1_ASAP7_75t_L _05023_ (.A(_00505_),
    .Y(net1030));
 INVx1_ASAP7_75t_L _05024_ (.A(_00506_),
    .Y(net1031));
 INVx1_ASAP7_75t_L _05025_ (.A(_00507_),
    .Y(net1032));
 INVx1_ASAP7_75t_SL _05026_ (.A(_00508_),
    .Y(net1033));
 INVx1_ASAP7_75t_L _05027_ (.A(_00509_),
    .Y(net1034));
 INVx1_ASAP7_75t_L _05028_ (.A(_00510_),
    .Y(net1035));
 INVx1_ASAP7_75t_L _05029_ (.A(_00511_),
    .Y(net1036));
 INVx1_ASAP7_75t_L _05030_ (.A(_00512_),
    .Y(net1037));
 INVx1_ASAP7_75t_L _05031_ (.A(_00513_),
    .Y(net1038));
 INVx1_ASAP7_75t_L _05032_ (.A(_00514_),
    .Y(net1040));
 INVx1_ASAP7_75t_L _05033_ (.A(_00515_),
    .Y(net1041));
 INVx1_ASAP7_75t_L _05034_ (.A(_00516_),
    .Y(net1042));
 INVx1_ASAP7_75t_SL _05035_ (.A(_00517_),
    .Y(net1043));
 INVx1_ASAP7_75t_L _05036_ (.A(_00518_),
    .Y(net1044));
 INVx1_ASAP7_75t_L _05037_ (.A(_00519_),
    .Y(net1045));
 INVx1_ASAP7_75t_L _05038_ (.A(_00520_),
    .Y(net1046));
 INVx1_ASAP7_75t_L _05039_ (.A(_00521_),
    .Y(net1047));
 INVx1_ASAP7_75t_L _05040_ (.A(_00522_),
    .Y(net1048));
 INVx1_ASAP7_75t_SL _05041_ (.A(net1916),
    .Y(net1049));
 INVx1_ASAP7_75t_SL _05042_ (.A(_00524_),
    .Y(net936));
 INVx1_ASAP7_75t_L _05043_ (.A(_00525_),
    .Y(net937));
 INVx1_ASAP7_75t_L _05044_ (.A(_00526_),
    .Y(net938));
 INVx1_ASAP7_75t_L _05045_ (.A(_00527_),
    .Y(net939));
 INVx1_ASAP7_75t_L _05046_ (.A(_00528_),
    .Y(net940));
 INVx1_ASAP7_75t_L _05047_ (.A(_00529_),
    .Y(net941));
 INVx1_ASAP7_75t_L _05048_ (.A(_00530_),
    .Y(net942));
 INVx1_ASAP7_75t_L _05049_ (.A(_00531_),
    .Y(net943));
 INVx1_ASAP7_75t_L _05050_ (.A(_00532_),
    .Y(net944));
 INVx1_ASAP7_75t_L _05051_ (.A(_00533_),
    .Y(net945));
 INVx1_ASAP7_75t_L _05052_ (.A(_00534_),
    .Y(net947));
 INVx1_ASAP7_75t_L _05053_ (.A(_00535_),
    .Y(net948));
 INVx1_ASAP7_75t_L _05054_ (.A(_00536_),
    .Y(net949));
 INVx1_ASAP7_75t_L _05055_ (.A(_00537_),
    .Y(net950));
 INVx1_ASAP7_75t_L _05056_ (.A(_00538_),
    .Y(net951));
 INVx1_ASAP7_75t_SL _05057_ (.A(net1882),
    .Y(net952));
 INVx1_ASAP7_75t_SL _05058_ (.A(_00668_),
    .Y(net1169));
 INVx1_ASAP7_75t_SL _05059_ (.A(_00669_),
    .Y(net1196));
 INVx1_ASAP7_75t_SL _05060_ (.A(_00670_),
    .Y(net1207));
 INVx1_ASAP7_75t_SL _05061_ (.A(_00671_),
    .Y(net1218));
 INVx1_ASAP7_75t_L _05062_ (.A(_00672_),
    .Y(net1229));
 INVx1_ASAP7_75t_L _05063_ (.A(_00673_),
    .Y(net1240));
 INVx1_ASAP7_75t_L _05064_ (.A(_00674_),
    .Y(net1251));
 INVx1_ASAP7_75t_L _05065_ (.A(_00675_),
    .Y(net1262));
 INVx1_ASAP7_75t_SL _05066_ (.A(_00676_),
    .Y(net1273));
 INVx1_ASAP7_75t_SL _05067_ (.A(_00677_),
    .Y(net1284));
 INVx1_ASAP7_75t_SL _05068_ (.A(_00678_),
    .Y(net1180));
 INVx1_ASAP7_75t_L _05069_ (.A(_00679_),
    .Y(net1187));
 INVx1_ASAP7_75t_SL _05070_ (.A(_00680_),
    .Y(net1188));
 INVx1_ASAP7_75t_L _05071_ (.A(_00681_),
    .Y(net1189));
 INVx1_ASAP7_75t_L _05072_ (.A(_00682_),
    .Y(net1190));
 INVx1_ASAP7_75t_L _05073_ (.A(_00683_),
    .Y(net1191));
 INVx1_ASAP7_75t_L _05074_ (.A(_00684_),
    .Y(net1192));
 INVx1_ASAP7_75t_L _05075_ (.A(_00685_),
    .Y(net1193));
 INVx1_ASAP7_75t_L _05076_ (.A(_00686_),
    .Y(net1194));
 INVx1_ASAP7_75t_L _05077_ (.A(_00687_),
    .Y(net1195));
 INVx1_ASAP7_75t_SL _05078_ (.A(_00688_),
    .Y(net1197));
 INVx1_ASAP7_75t_L _05079_ (.A(_00689_),
    .Y(net1198));
 INVx1_ASAP7_75t_L _05080_ (.A(_00690_),
    .Y(net1199));
 INVx1_ASAP7_75t_L _05081_ (.A(_00691_),
    .Y(net1200));
 INVx1_ASAP7_75t_L _05082_ (.A(_00692_),
    .Y(net1201));
 INVx1_ASAP7_75t_L _05083_ (.A(_00693_),
    .Y(net1202));
 INVx1_ASAP7_75t_L _05084_ (.A(_00694_),
    .Y(net1203));
 INVx1_ASAP7_75t_L _05085_ (.A(_00695_),
    .Y(net1204));
 INVx1_ASAP7_75t_L _05086_ (.A(_00696_),
    .Y(net1205));
 INVx1_ASAP7_75t_L _05087_ (.A(_00697_),
    .Y(net1206));
 INVx1_ASAP7_75t_L _05088_ (.A(_00698_),
    .Y(net1208));
 INVx1_ASAP7_75t_L _05089_ (.A(_00699_),
    .Y(net1209));
 INVx1_ASAP7_75t_L _05090_ (.A(_00700_),
    .Y(net1210));
 INVx1_ASAP7_75t_L _05091_ (.A(_00701_),
    .Y(net1211));
 INVx1_ASAP7_75t_L _05092_ (.A(_00702_),
    .Y(net1212));
 INVx1_ASAP7_75t_L _05093_ (.A(_00703_),
    .Y(net1213));
 INVx1_ASAP7_75t_SL _05094_ (.A(_00704_),
    .Y(net1214));
 INVx1_ASAP7_75t_L _05095_ (.A(_00705_),
    .Y(net1215));
 INVx1_ASAP7_75t_L _05096_ (.A(_00706_),
    .Y(net1216));
 INVx1_ASAP7_75t_L _05097_ (.A(_00707_),
    .Y(net1217));
 INVx1_ASAP7_75t_L _05098_ (.A(_00708_),
    .Y(net1219));
 INVx1_ASAP7_75t_L _05099_ (.A(_00709_),
    .Y(net1220));
 INVx1_ASAP7_75t_L _05100_ (.A(_00710_),
    .Y(net1221));
 INVx1_ASAP7_75t_L _05101_ (.A(_00711_),
    .Y(net1222));
 INVx1_ASAP7_75t_L _05102_ (.A(_00712_),
    .Y(net1223));
 INVx1_ASAP7_75t_L _05103_ (.A(_00713_),
    .Y(net1224));
 INVx1_ASAP7_75t_L _05104_ (.A(_00714_),
    .Y(net1225));
 INVx1_ASAP7_75t_L _05105_ (.A(_00715_),
    .Y(net1226));
 INVx1_ASAP7_75t_L _05106_ (.A(_00716_),
    .Y(net1227));
 INVx1_ASAP7_75t_L _05107_ (.A(_00717_),
    .Y(net1228));
 INVx1_ASAP7_75t_SL _05108_ (.A(_00718_),
    .Y(net1230));
 INVx1_ASAP7_75t_SL _05109_ (.A(_00719_),
    .Y(net1231));
 INVx1_ASAP7_75t_L _05110_ (.A(_00720_),
    .Y(net1232));
 INVx1_ASAP7_75t_L _05111_ (.A(_00721_),
    .Y(net1233));
 INVx1_ASAP7_75t_L _05112_ (.A(_00722_),
    .Y(net1234));
 INVx1_ASAP7_75t_L _05113_ (.A(_00723_),
    .Y(net1235));
 INVx1_ASAP7_75t_L _05114_ (.A(_00724_),
    .Y(net1236));
 INVx1_ASAP7_75t_L _05115_ (.A(_00725_),
    .Y(net1237));
 INVx1_ASAP7_75t_L _05116_ (.A(_00726_),
    .Y(net1238));
 INVx1_ASAP7_75t_L _05117_ (.A(_00727_),
    .Y(net1239));
 INVx1_ASAP7_75t_L _05118_ (.A(_00728_),
    .Y(net1241));
 INVx1_ASAP7_75t_L _05119_ (.A(_00729_),
    .Y(net1242));
 INVx1_ASAP7_75t_SL _05120_ (.A(_00730_),
    .Y(net1243));
 INVx1_ASAP7_75t_L _05121_ (.A(_00731_),
    .Y(net1244));
 INVx1_ASAP7_75t_SL _05122_ (.A(_00732_),
    .Y(net1245));
 INVx1_ASAP7_75t_L _05123_ (.A(_00733_),
    .Y(net1246));
 INVx1_ASAP7_75t_L _05124_ (.A(_00734_),
    .Y(net1247));
 INVx1_ASAP7_75t_L _05125_ (.A(_00735_),
    .Y(net1248));
 INVx1_ASAP7_75t_L _05126_ (.A(_00736_),
    .Y(net1249));
 INVx1_ASAP7_75t_L _05127_ (.A(_00737_),
    .Y(net1250));
 INVx1_ASAP7_75t_L _05128_ (.A(_00738_),
    .Y(net1252));
 INVx1_ASAP7_75t_L _05129_ (.A(_00739_),
    .Y(net1253));
 INVx1_ASAP7_75t_L _05130_ (.A(_00740_),
    .Y(net1254));
 INVx1_ASAP7_75t_L _05131_ (.A(_00741_),
    .Y(net1255));
 INVx1_ASAP7_75t_L _05132_ (.A(_00742_),
    .Y(net1256));
 INVx1_ASAP7_75t_L _05133_ (.A(_00743_),
    .Y(net1257));
 INVx1_ASAP7_75t_L _05134_ (.A(_00744_),
    .Y(net1258));
 INVx1_ASAP7_75t_L _05135_ (.A(_00745_),
    .Y(net1259));
 INVx1_ASAP7_75t_L _05136_ (.A(_00746_),
    .Y(net1260));
 INVx1_ASAP7_75t_L _05137_ (.A(_00747_),
    .Y(net1261));
 INVx1_ASAP7_75t_L _05138_ (.A(_00748_),
    .Y(net1263));
 INVx1_ASAP7_75t_L _05139_ (.A(_00749_),
    .Y(net1264));
 INVx1_ASAP7_75t_L _05140_ (.A(_00750_),
    .Y(net1265));
 INVx1_ASAP7_75t_L _05141_ (.A(_00751_),
    .Y(net1266));
 INVx1_ASAP7_75t_L _05142_ (.A(_00752_),
    .Y(net1267));
 INVx1_ASAP7_75t_L _05143_ (.A(_00753_),
    .Y(net1268));
 INVx1_ASAP7_75t_L _05144_ (.A(_00754_),
    .Y(net1269));
 INVx1_ASAP7_75t_L _05145_ (.A(_00755_),
    .Y(net1270));
 INVx1_ASAP7_75t_SL _05146_ (.A(_00756_),
    .Y(net1271));
 INVx1_ASAP7_75t_L _05147_ (.A(_00757_),
    .Y(net1272));
 INVx1_ASAP7_75t_L _05148_ (.A(_00758_),
    .Y(net1274));
 INVx1_ASAP7_75t_L _05149_ (.A(_00759_),
    .Y(net1275));
 INVx1_ASAP7_75t_L _05150_ (.A(_00760_),
    .Y(net1276));
 INVx1_ASAP7_75t_L _05151_ (.A(_00761_),
    .Y(net1277));
 INVx1_ASAP7_75t_L _05152_ (.A(_00762_),
    .Y(net1278));
 INVx1_ASAP7_75t_L _05153_ (.A(_00763_),
    .Y(net1279));
 INVx1_ASAP7_75t_L _05154_ (.A(_00764_),
    .Y(net1280));
 INVx1_ASAP7_75t_L _05155_ (.A(_00765_),
    .Y(net1281));
 INVx1_ASAP7_75t_L _05156_ (.A(_00766_),
    .Y(net1282));
 INVx1_ASAP7_75t_L _05157_ (.A(_00767_),
    .Y(net1283));
 INVx1_ASAP7_75t_SL _05158_ (.A(_00768_),
    .Y(net1170));
 INVx1_ASAP7_75t_SL _05159_ (.A(_00769_),
    .Y(net1171));
 INVx1_ASAP7_75t_SL _05160_ (.A(_00770_),
    .Y(net1172));
 INVx1_ASAP7_75t_SL _05161_ (.A(_00771_),
    .Y(net1173));
 INVx1_ASAP7_75t_SL _05162_ (.A(_00772_),
    .Y(net1174));
 INVx1_ASAP7_75t_SL _05163_ (.A(_00773_),
    .Y(net1175));
 INVx1_ASAP7_75t_SL _05164_ (.A(_00774_),
    .Y(net1176));
 INVx1_ASAP7_75t_SL _05165_ (.A(_00775_),
    .Y(net1177));
 INVx1_ASAP7_75t_SL _05166_ (.A(_00776_),
    .Y(net1178));
 INVx1_ASAP7_75t_SL _05167_ (.A(_00777_),
    .Y(net1179));
 INVx1_ASAP7_75t_SL _05168_ (.A(_00778_),
    .Y(net1181));
 INVx1_ASAP7_75t_L _05169_ (.A(_00779_),
    .Y(net1182));
 INVx1_ASAP7_75t_L _05170_ (.A(_00780_),
    .Y(net1183));
 INVx1_ASAP7_75t_L _05171_ (.A(_00781_),
    .Y(net1184));
 INVx1_ASAP7_75t_SL _05172_ (.A(_00782_),
    .Y(net1185));
 INVx1_ASAP7_75t_SL _05173_ (.A(_00783_),
    .Y(net1186));
 INVx1_ASAP7_75t_L _05174_ (.A(_00912_),
    .Y(net818));
 INVx1_ASAP7_75t_SL _05175_ (.A(_00913_),
    .Y(net845));
 INVx1_ASAP7_75t_L _05176_ (.A(_00914_),
    .Y(net856));
 INVx1_ASAP7_75t_SL _05177_ (.A(_00915_),
    .Y(net867));
 INVx1_ASAP7_75t_L _05178_ (.A(_00916_),
    .Y(net878));
 INVx1_ASAP7_75t_SL _05179_ (.A(_00917_),
    .Y(net889));
 INVx1_ASAP7_75t_SL _05180_ (.A(_00918_),
    .Y(net900));
 INVx1_ASAP7_75t_SL _05181_ (.A(_00919_),
    .Y(net911));
 INVx1_ASAP7_75t_SL _05182_ (.A(_00920_),
    .Y(net922));
 INVx2_ASAP7_75t_SL _05183_ (.A(_00921_),
    .Y(net933));
 INVx1_ASAP7_75t_SL _05184_ (.A(_00922_),
    .Y(net829));
 INVx1_ASAP7_75t_SL _05185_ (.A(_00923_),
    .Y(net836));
 INVx1_ASAP7_75t_SL _05186_ (.A(_00924_),
    .Y(net837));
 INVx1_ASAP7_75t_SL _05187_ (.A(_00925_),
    .Y(net838));
 INVx1_ASAP7_75t_SL _05188_ (.A(_00926_),
    .Y(net839));
 INVx2_ASAP7_75t_SL _05189_ (.A(_00927_),
    .Y(net840));
 INVx1_ASAP7_75t_SL _05190_ (.A(_00928_),
    .Y(net841));
 INVx1_ASAP7_75t_L _05191_ (.A(_00929_),
    .Y(net842));
 INVx2_ASAP7_75t_SL _05192_ (.A(_00930_),
    .Y(net843));
 INVx1_ASAP7_75t_SL _05193_ (.A(_00931_),
    .Y(net844));
 INVx1_ASAP7_75t_SL _05194_ (.A(_00932_),
    .Y(net846));
 INVx1_ASAP7_75t_SL _05195_ (.A(_00933_),
    .Y(net847));
 INVx1_ASAP7_75t_SL _05196_ (.A(_00934_),
    .Y(net848));
 INVx1_ASAP7_75t_SL _05197_ (.A(_00935_),
    .Y(net849));
 INVx1_ASAP7_75t_SL _05198_ (.A(_00936_),
    .Y(net850));
 INVx1_ASAP7_75t_SL _05199_ (.A(_00937_),
    .Y(net851));
 INVx1_ASAP7_75t_SL _05200_ (.A(_00938_),
    .Y(net852));
 INVx1_ASAP7_75t_SL _05201_ (.A(_00939_),
    .Y(net853));
 INVx1_ASAP7_75t_L _05202_ (.A(_00940_),
    .Y(net854));
 INVx1_ASAP7_75t_SL _05203_ (.A(_00941_),
    .Y(net855));
 INVx1_ASAP7_75t_L _05204_ (.A(_00942_),
    .Y(net857));
 INVx1_ASAP7_75t_SL _05205_ (.A(_00943_),
    .Y(net858));
 INVx1_ASAP7_75t_L _05206_ (.A(_00944_),
    .Y(net859));
 INVx1_ASAP7_75t_L _05207_ (.A(_00945_),
    .Y(net860));
 INVx2_ASAP7_75t_SL _05208_ (.A(net1850),
    .Y(net861));
 INVx1_ASAP7_75t_SL _05209_ (.A(_00947_),
    .Y(net862));
 INVx1_ASAP7_75t_SL _05210_ (.A(_00948_),
    .Y(net863));
 INVx1_ASAP7_75t_SL _05211_ (.A(_00949_),
    .Y(net864));
 INVx1_ASAP7_75t_L _05212_ (.A(_00950_),
    .Y(net865));
 INVx1_ASAP7_75t_L _05213_ (.A(_00951_),
    .Y(net866));
 INVx1_ASAP7_75t_L _05214_ (.A(_00952_),
    .Y(net868));
 INVx1_ASAP7_75t_L _05215_ (.A(_00953_),
    .Y(net869));
 INVx1_ASAP7_75t_SL _05216_ (.A(_00954_),
    .Y(net870));
 INVx1_ASAP7_75t_L _05217_ (.A(_00955_),
    .Y(net871));
 INVx1_ASAP7_75t_L _05218_ (.A(_00956_),
    .Y(net872));
 INVx1_ASAP7_75t_L _05219_ (.A(_00957_),
    .Y(net873));
 INVx1_ASAP7_75t_L _05220_ (.A(_00958_),
    .Y(net874));
 INVx1_ASAP7_75t_L _05221_ (.A(_00959_),
    .Y(net875));
 INVx1_ASAP7_75t_L _05222_ (.A(_00960_),
    .Y(net876));
 INVx1_ASAP7_75t_L _05223_ (.A(_00961_),
    .Y(net877));
 INVx1_ASAP7_75t_L _05224_ (.A(_00962_),
    .Y(net879));
 INVx1_ASAP7_75t_L _05225_ (.A(_00963_),
    .Y(net880));
 INVx1_ASAP7_75t_L _05226_ (.A(_00964_),
    .Y(net881));
 INVx1_ASAP7_75t_L _05227_ (.A(_00965_),
    .Y(net882));
 INVx1_ASAP7_75t_L _05228_ (.A(_00966_),
    .Y(net883));
 INVx1_ASAP7_75t_L _05229_ (.A(_00967_),
    .Y(net884));
 INVx1_ASAP7_75t_SL _05230_ (.A(_00968_),
    .Y(net885));
 INVx1_ASAP7_75t_SL _05231_ (.A(_00969_),
    .Y(net886));
 INVx1_ASAP7_75t_SL _05232_ (.A(_00970_),
    .Y(net887));
 INVx1_ASAP7_75t_L _05233_ (.A(_00971_),
    .Y(net888));
 INVx1_ASAP7_75t_L _05234_ (.A(_00972_),
    .Y(net890));
 INVx1_ASAP7_75t_L _05235_ (.A(_00973_),
    .Y(net891));
 INVx1_ASAP7_75t_SL _05236_ (.A(_00974_),
    .Y(net892));
 INVx1_ASAP7_75t_L _05237_ (.A(_00975_),
    .Y(net893));
 INVx1_ASAP7_75t_L _05238_ (.A(_00976_),
    .Y(net894));
 INVx1_ASAP7_75t_SL _05239_ (.A(_00977_),
    .Y(net895));
 INVx1_ASAP7_75t_L _05240_ (.A(_00978_),
    .Y(net896));
 INVx1_ASAP7_75t_L _05241_ (.A(_00979_),
    .Y(net897));
 INVx1_ASAP7_75t_SL _05242_ (.A(_00980_),
    .Y(net898));
 INVx1_ASAP7_75t_SL _05243_ (.A(_00981_),
    .Y(net899));
 INVx1_ASAP7_75t_L _05244_ (.A(_00982_),
    .Y(net901));
 INVx1_ASAP7_75t_L _05245_ (.A(_00983_),
    .Y(net902));
 INVx1_ASAP7_75t_SL _05246_ (.A(_00984_),
    .Y(net903));
 INVx2_ASAP7_75t_SL _05247_ (.A(_00985_),
    .Y(net904));
 INVx1_ASAP7_75t_SL _05248_ (.A(_00986_),
    .Y(net905));
 INVx1_ASAP7_75t_SL _05249_ (.A(_00987_),
    .Y(net906));
 INVx1_ASAP7_75t_SL _05250_ (.A(_00988_),
    .Y(net907));
 INVx2_ASAP7_75t_SL _05251_ (.A(_00989_),
    .Y(net908));
 INVx1_ASAP7_75t_SL _05252_ (.A(_00990_),
    .Y(net909));
 INVx2_ASAP7_75t_SL _05253_ (.A(_00991_),
    .Y(net910));
 INVx1_ASAP7_75t_SL _05254_ (.A(_00992_),
    .Y(net912));
 INVx1_ASAP7_75t_SL _05255_ (.A(_00993_),
    .Y(net913));
 INVx1_ASAP7_75t_SL _05256_ (.A(_00994_),
    .Y(net914));
 INVx1_ASAP7_75t_SL _05257_ (.A(_00995_),
    .Y(net915));
 INVx1_ASAP7_75t_SL _05258_ (.A(_00996_),
    .Y(net916));
 INVx1_ASAP7_75t_SL _05259_ (.A(_00997_),
    .Y(net917));
 INVx1_ASAP7_75t_SL _05260_ (.A(_00998_),
    .Y(net918));
 INVx1_ASAP7_75t_L _05261_ (.A(_00999_),
    .Y(net919));
 INVx1_ASAP7_75t_L _05262_ (.A(_01000_),
    .Y(net920));
 INVx1_ASAP7_75t_L _05263_ (.A(_01001_),
    .Y(net921));
 INVx1_ASAP7_75t_L _05264_ (.A(_01002_),
    .Y(net923));
 INVx1_ASAP7_75t_L _05265_ (.A(_01003_),
    .Y(net924));
 INVx1_ASAP7_75t_L _05266_ (.A(_01004_),
    .Y(net925));
 INVx1_ASAP7_75t_SL _05267_ (.A(_01005_),
    .Y(net926));
 INVx1_ASAP7_75t_L _05268_ (.A(_01006_),
    .Y(net927));
 INVx1_ASAP7_75t_SL _05269_ (.A(_01007_),
    .Y(net928));
 INVx1_ASAP7_75t_SL _05270_ (.A(_01008_),
    .Y(net929));
 INVx1_ASAP7_75t_SL _05271_ (.A(_01009_),
    .Y(net930));
 INVx1_ASAP7_75t_L _05272_ (.A(_01010_),
    .Y(net931));
 INVx1_ASAP7_75t_L _05273_ (.A(_01011_),
    .Y(net932));
 INVx1_ASAP7_75t_L _05274_ (.A(_01012_),
    .Y(net819));
 INVx1_ASAP7_75t_SL _05275_ (.A(_01013_),
    .Y(net820));
 INVx1_ASAP7_75t_SL _05276_ (.A(_01014_),
    .Y(net821));
 INVx1_ASAP7_75t_SL _05277_ (.A(_01015_),
    .Y(net822));
 INVx1_ASAP7_75t_L _05278_ (.A(_01016_),
    .Y(net823));
 INVx1_ASAP7_75t_L _05279_ (.A(_01017_),
    .Y(net824));
 INVx1_ASAP7_75t_L _05280_ (.A(_01018_),
    .Y(net825));
 INVx1_ASAP7_75t_SL _05281_ (.A(_01019_),
    .Y(net826));
 INVx1_ASAP7_75t_L _05282_ (.A(_01020_),
    .Y(net827));
 INVx1_ASAP7_75t_L _05283_ (.A(_01021_),
    .Y(net828));
 INVx1_ASAP7_75t_L _05284_ (.A(_01022_),
    .Y(net830));
 INVx1_ASAP7_75t_L _05285_ (.A(_01023_),
    .Y(net831));
 INVx1_ASAP7_75t_L _05286_ (.A(_01024_),
    .Y(net832));
 INVx1_ASAP7_75t_SL _05287_ (.A(_01025_),
    .Y(net833));
 INVx1_ASAP7_75t_L _05288_ (.A(_01026_),
    .Y(net834));
 INVx1_ASAP7_75t_L _05289_ (.A(_01027_),
    .Y(net835));
 INVx6_ASAP7_75t_SL _05290_ (.A(net1925),
    .Y(net325));
 INVx6_ASAP7_75t_SL _05291_ (.A(net1926),
    .Y(net326));
 INVx1_ASAP7_75t_SL _05292_ (.A(_01158_),
    .Y(net327));
 INVx6_ASAP7_75t_SL _05293_ (.A(net1927),
    .Y(net328));
 NOR2x1_ASAP7_75t_R _05294_ (.A(_01160_),
    .B(net265),
    .Y(net766));
 NOR2x1_ASAP7_75t_R _05295_ (.A(_01161_),
    .B(net266),
    .Y(net777));
 NOR2x1_ASAP7_75t_R _05296_ (.A(_01162_),
    .B(net266),
    .Y(net788));
 NOR2x1_ASAP7_75t_R _05297_ (.A(_01163_),
    .B(net266),
    .Y(net799));
 NOR2x1_ASAP7_75t_R _05298_ (.A(_01164_),
    .B(net266),
    .Y(net808));
 NOR2x1_ASAP7_75t_R _05299_ (.A(_01165_),
    .B(net266),
    .Y(net809));
 NOR2x1_ASAP7_75t_R _05300_ (.A(_01166_),
    .B(net266),
    .Y(net810));
 NOR2x1_ASAP7_75t_R _05301_ (.A(_01167_),
    .B(net266),
    .Y(net811));
 NOR2x1_ASAP7_75t_R _05302_ (.A(_01168_),
    .B(net266),
    .Y(net812));
 NOR2x1_ASAP7_75t_R _05303_ (.A(_01169_),
    .B(net266),
    .Y(net813));
 NOR2x1_ASAP7_75t_R _05304_ (.A(_01170_),
    .B(net265),
    .Y(net767));
 NOR2x1_ASAP7_75t_R _05305_ (.A(_01171_),
    .B(net265),
    .Y(net768));
 NOR2x1_ASAP7_75t_R _05306_ (.A(_01172_),
    .B(net265),
    .Y(net769));
 NOR2x1_ASAP7_75t_R _05307_ (.A(_01173_),
    .B(net265),
    .Y(net770));
 NOR2x1_ASAP7_75t_R _05308_ (.A(_01174_),
    .B(net265),
    .Y(net771));
 NOR2x1_ASAP7_75t_R _05309_ (.A(_01175_),
    .B(net265),
    .Y(net772));
 NOR2x1_ASAP7_75t_R _05310_ (.A(_01176_),
    .B(net265),
    .Y(net773));
 NOR2x1_ASAP7_75t_R _05311_ (.A(_01177_),
    .B(net265),
    .Y(net774));
 NOR2x1_ASAP7_75t_R _05312_ (.A(_01178_),
    .B(net265),
    .Y(net775));
 NOR2x1_ASAP7_75t_R _05313_ (.A(_01179_),
    .B(net265),
    .Y(net776));
 NOR2x1_ASAP7_75t_R _05314_ (.A(_01180_),
    .B(net265),
    .Y(net778));
 NOR2x1_ASAP7_75t_R _05315_ (.A(_01181_),
    .B(net265),
    .Y(net779));
 NOR2x1_ASAP7_75t_R _05316_ (.A(_01182_),
    .B(net265),
    .Y(net780));
 NOR2x1_ASAP7_75t_R _05317_ (.A(_01183_),
    .B(net265),
    .Y(net781));
 NOR2x1_ASAP7_75t_R _05318_ (.A(_01184_),
    .B(net265),
    .Y(net782));
 NOR2x1_ASAP7_75t_R _05319_ (.A(_01185_),
    .B(net265),
    .Y(net783));
 NOR2x1_ASAP7_75t_R _05320_ (.A(_01186_),
    .B(net265),
    .Y(net784));
 NOR2x1_ASAP7_75t_R _05321_ (.A(_01187_),
    .B(net265),
    .Y(net785));
 NOR2x1_ASAP7_75t_R _05322_ (.A(_01188_),
    .B(net266),
    .Y(net786));
 NOR2x1_ASAP7_75t_R _05323_ (.A(_01189_),
    .B(net266),
    .Y(net787));
 NOR2x1_ASAP7_75t_R _05324_ (.A(_01190_),
    .B(net266),
    .Y(net789));
 NOR2x1_ASAP7_75t_R _05325_ (.A(_01191_),
    .B(net266),
    .Y(net790));
 NOR2x1_ASAP7_75t_R _05326_ (.A(_01192_),
    .B(net266),
    .Y(net791));
 NOR2x1_ASAP7_75t_R _05327_ (.A(_01193_),
    .B(net266),
    .Y(net792));
 NOR2x1_ASAP7_75t_R _05328_ (.A(_01194_),
    .B(net266),
    .Y(net793));
 NOR2x1_ASAP7_75t_R _05329_ (.A(_01195_),
    .B(net266),
    .Y(net794));
 NOR2x1_ASAP7_75t_R _05330_ (.A(_01196_),
    .B(net265),
    .Y(net795));
 NOR2x1_ASAP7_75t_R _05331_ (.A(_01197_),
    .B(net265),
    .Y(net796));
 NOR2x1_ASAP7_75t_R _05332_ (.A(_01198_),
    .B(net265),
    .Y(net797));
 NOR2x1_ASAP7_75t_R _05333_ (.A(_01199_),
    .B(net265),
    .Y(net798));
 NOR2x1_ASAP7_75t_R _05334_ (.A(_01200_),
    .B(net265),
    .Y(net800));
 NOR2x1_ASAP7_75t_R _05335_ (.A(_01201_),
    .B(net265),
    .Y(net801));
 NOR2x1_ASAP7_75t_R _05336_ (.A(_01202_),
    .B(net265),
    .Y(net802));
 NOR2x1_ASAP7_75t_R _05337_ (.A(_01203_),
    .B(net265),
    .Y(net803));
 NOR2x1_ASAP7_75t_R _05338_ (.A(_01204_),
    .B(net265),
    .Y(net804));
 NOR2x1_ASAP7_75t_R _05339_ (.A(_01205_),
    .B(net266),
    .Y(net805));
 NOR2x1_ASAP7_75t_R _05340_ (.A(_01206_),
    .B(net265),
    .Y(net806));
 NOR2x1_ASAP7_75t_R _05341_ (.A(_01207_),
    .B(net266),
    .Y(net807));
 NOR2x1_ASAP7_75t_SL _05342_ (.A(_01295_),
    .B(_01285_),
    .Y(net1168));
 NAND2x1_ASAP7_75t_L _05343_ (.A(_01287_),
    .B(_01303_),
    .Y(net324));
 NOR2x1_ASAP7_75t_SL _05344_ (.A(_01313_),
    .B(_01286_),
    .Y(net551));
 NOR2x1_ASAP7_75t_SL _05345_ (.A(_01283_),
    .B(_01317_),
    .Y(net934));
 NOR2x1_ASAP7_75t_SL _05346_ (.A(_01284_),
    .B(_01309_),
    .Y(net1051));
 INVx2_ASAP7_75t_R _05347_ (.A(net2019),
    .Y(_01839_));
 INVx1_ASAP7_75t_R _05348_ (.A(_01265_),
    .Y(_01840_));
 INVx1_ASAP7_75t_R _05349_ (.A(_01310_),
    .Y(_01841_));
 AO32x1_ASAP7_75t_R _05350_ (.A1(_01841_),
    .A2(_01308_),
    .A3(_01307_),
    .B1(_01841_),
    .B2(_01309_),
    .Y(_01842_));
 OR2x2_ASAP7_75t_R _05351_ (.A(net330),
    .B(_01977_),
    .Y(_01843_));
 INVx1_ASAP7_75t_R _05352_ (.A(_01843_),
    .Y(_01844_));
 AND2x2_ASAP7_75t_R _05353_ (.A(_01977_),
    .B(net330),
    .Y(_01845_));
 AO32x1_ASAP7_75t_R _05354_ (.A1(_01840_),
    .A2(_01844_),
    .A3(_01844_),
    .B1(_01265_),
    .B2(_01845_),
    .Y(_01846_));
 AO32x1_ASAP7_75t_R _05356_ (.A1(net581),
    .A2(_01294_),
    .A3(_01293_),
    .B1(net581),
    .B2(net2398),
    .Y(_01848_));
 INVx1_ASAP7_75t_R _05357_ (.A(net2179),
    .Y(_01849_));
 INVx1_ASAP7_75t_R _05358_ (.A(net2100),
    .Y(_01850_));
 INVx2_ASAP7_75t_R _05359_ (.A(net2183),
    .Y(_01851_));
 INVx1_ASAP7_75t_R _05360_ (.A(net2166),
    .Y(_01852_));
 INVx1_ASAP7_75t_R _05361_ (.A(net280),
    .Y(_01853_));
 INVx2_ASAP7_75t_R _05362_ (.A(net2089),
    .Y(_01854_));
 INVx2_ASAP7_75t_R _05363_ (.A(net2178),
    .Y(_01855_));
 INVx1_ASAP7_75t_R _05364_ (.A(net271),
    .Y(_01856_));
 INVx2_ASAP7_75t_R _05365_ (.A(_00235_),
    .Y(_01857_));
 INVx2_ASAP7_75t_R _05366_ (.A(net2164),
    .Y(_01858_));
 INVx2_ASAP7_75t_R _05367_ (.A(net2174),
    .Y(_01859_));
 INVx2_ASAP7_75t_R _05369_ (.A(_00239_),
    .Y(_01861_));
 INVx2_ASAP7_75t_R _05370_ (.A(_00240_),
    .Y(_01862_));
 INVx2_ASAP7_75t_R _05371_ (.A(_00241_),
    .Y(_01863_));
 INVx2_ASAP7_75t_R _05372_ (.A(_00242_),
    .Y(_01864_));
 INVx2_ASAP7_75t_R _05373_ (.A(_00243_),
    .Y(_01865_));
 INVx2_ASAP7_75t_R _05374_ (.A(_00244_),
    .Y(_01866_));
 INVx2_ASAP7_75t_R _05375_ (.A(_00245_),
    .Y(_01867_));
 INVx2_ASAP7_75t_R _05376_ (.A(_00246_),
    .Y(_01868_));
 INVx2_ASAP7_75t_R _05377_ (.A(_00247_),
    .Y(_01869_));
 INVx2_ASAP7_75t_R _05378_ (.A(_00248_),
    .Y(_01870_));
 INVx2_ASAP7_75t_R _05379_ (.A(_00249_),
    .Y(_01871_));
 INVx2_ASAP7_75t_R _05380_ (.A(_00250_),
    .Y(_01872_));
 INVx2_ASAP7_75t_R _05381_ (.A(_00251_),
    .Y(_01873_));
 INVx2_ASAP7_75t_R _05382_ (.A(_00252_),
    .Y(_01874_));
 INVx2_ASAP7_75t_R _05383_ (.A(net2087),
    .Y(_01875_));
 INVx2_ASAP7_75t_R _05384_ (.A(net2088),
    .Y(_01876_));
 INVx2_ASAP7_75t_R _05385_ (.A(net2086),
    .Y(_01877_));
 INVx2_ASAP7_75t_R _05386_ (.A(net2084),
    .Y(_01878_));
 INVx2_ASAP7_75t_R _05387_ (.A(_00257_),
    .Y(_01879_));
 INVx2_ASAP7_75t_R _05388_ (.A(_00258_),
    .Y(_01880_));
 INVx2_ASAP7_75t_R _05389_ (.A(net2083),
    .Y(_01881_));
 INVx2_ASAP7_75t_R _05390_ (.A(_00260_),
    .Y(_01882_));
 INVx2_ASAP7_75t_R _05391_ (.A(_00261_),
    .Y(_01883_));
 INVx2_ASAP7_75t_R _05392_ (.A(_00262_),
    .Y(_01884_));
 INVx2_ASAP7_75t_R _05393_ (.A(_00263_),
    .Y(_01885_));
 INVx2_ASAP7_75t_R _05394_ (.A(net2016),
    .Y(_01886_));
 INVx2_ASAP7_75t_R _05395_ (.A(net2011),
    .Y(_01887_));
 INVx2_ASAP7_75t_R _05396_ (.A(net2009),
    .Y(_01888_));
 INVx2_ASAP7_75t_R _05397_ (.A(_00267_),
    .Y(_01889_));
 INVx2_ASAP7_75t_R _05398_ (.A(_00268_),
    .Y(_01890_));
 INVx2_ASAP7_75t_R _05399_ (.A(_00269_),
    .Y(_01891_));
 INVx2_ASAP7_75t_R _05400_ (.A(net2017),
    .Y(_01892_));
 INVx2_ASAP7_75t_R _05401_ (.A(_00271_),
    .Y(_01893_));
 INVx1_ASAP7_75t_R _05402_ (.A(_00272_),
    .Y(_01894_));
 INVx1_ASAP7_75t_R _05403_ (.A(_00273_),
    .Y(_01895_));
 INVx1_ASAP7_75t_R _05404_ (.A(_00274_),
    .Y(_01896_));
 INVx1_ASAP7_75t_R _05405_ (.A(_00275_),
    .Y(_01897_));
 INVx1_ASAP7_75t_R _05406_ (.A(_00276_),
    .Y(_01898_));
 INVx1_ASAP7_75t_R _05407_ (.A(_00277_),
    .Y(_01899_));
 INVx1_ASAP7_75t_R _05408_ (.A(_00278_),
    .Y(_01900_));
 INVx1_ASAP7_75t_R _05409_ (.A(_00279_),
    .Y(_01901_));
 INVx1_ASAP7_75t_R _05410_ (.A(_00280_),
    .Y(_01902_));
 INVx1_ASAP7_75t_R _05411_ (.A(_00281_),
    .Y(_01903_));
 INVx1_ASAP7_75t_R _05412_ (.A(_00282_),
    .Y(_01904_));
 INVx1_ASAP7_75t_R _05413_ (.A(_00283_),
    .Y(_01905_));
 INVx1_ASAP7_75t_R _05414_ (.A(_00284_),
    .Y(_01906_));
 INVx1_ASAP7_75t_R _05415_ (.A(_00285_),
    .Y(_01907_));
 INVx1_ASAP7_75t_R _05416_ (.A(_00286_),
    .Y(_01908_));
 INVx1_ASAP7_75t_R _05417_ (.A(_00287_),
    .Y(_01909_));
 INVx1_ASAP7_75t_R _05418_ (.A(_00288_),
    .Y(_01910_));
 INVx1_ASAP7_75t_R _05419_ (.A(_00289_),
    .Y(_01911_));
 INVx1_ASAP7_75t_R _05420_ (.A(_00290_),
    .Y(_01912_));
 INVx1_ASAP7_75t_R _05421_ (.A(_00291_),
    .Y(_01913_));
 INVx1_ASAP7_75t_R _05422_ (.A(_00292_),
    .Y(_01914_));
 INVx1_ASAP7_75t_R _05423_ (.A(_00293_),
    .Y(_01915_));
 INVx1_ASAP7_75t_R _05424_ (.A(_00294_),
    .Y(_01916_));
 INVx1_ASAP7_75t_R _05425_ (.A(_00295_),
    .Y(_01917_));
 INVx1_ASAP7_75t_R _05426_ (.A(_00296_),
    .Y(_01918_));
 INVx1_ASAP7_75t_R _05427_ (.A(_00297_),
    .Y(_01919_));
 INVx1_ASAP7_75t_R _05428_ (.A(_00298_),
    .Y(_01920_));
 INVx1_ASAP7_75t_R _05429_ (.A(_00299_),
    .Y(_01921_));
 INVx1_ASAP7_75t_R _05430_ (.A(_00300_),
    .Y(_01922_));
 INVx1_ASAP7_75t_R _05431_ (.A(_00301_),
    .Y(_01923_));
 INVx1_ASAP7_75t_R _05432_ (.A(_00302_),
    .Y(_01924_));
 INVx1_ASAP7_75t_R _05433_ (.A(_00303_),
    .Y(_01925_));
 INVx1_ASAP7_75t_R _05434_ (.A(_00304_),
    .Y(_01926_));
 INVx1_ASAP7_75t_R _05435_ (.A(_00305_),
    .Y(_01927_));
 INVx1_ASAP7_75t_R _05436_ (.A(_00306_),
    .Y(_01928_));
 INVx1_ASAP7_75t_R _05437_ (.A(_00307_),
    .Y(_01929_));
 INVx1_ASAP7_75t_R _05438_ (.A(_00308_),
    .Y(_01930_));
 INVx1_ASAP7_75t_R _05439_ (.A(_00309_),
    .Y(_01931_));
 INVx1_ASAP7_75t_R _05440_ (.A(_00310_),
    .Y(_01932_));
 INVx1_ASAP7_75t_R _05441_ (.A(_00311_),
    .Y(_01933_));
 INVx1_ASAP7_75t_R _05442_ (.A(net2603),
    .Y(_01934_));
 INVx1_ASAP7_75t_R _05443_ (.A(net2604),
    .Y(_01935_));
 INVx1_ASAP7_75t_R _05444_ (.A(net2597),
    .Y(_01936_));
 INVx1_ASAP7_75t_R _05445_ (.A(net2513),
    .Y(_01937_));
 INVx3_ASAP7_75t_R _05446_ (.A(net1946),
    .Y(_01938_));
 INVx3_ASAP7_75t_R _05447_ (.A(net1951),
    .Y(_01939_));
 INVx3_ASAP7_75t_R _05448_ (.A(net1960),
    .Y(_01940_));
 INVx3_ASAP7_75t_R _05449_ (.A(net1979),
    .Y(_01941_));
 INVx3_ASAP7_75t_R _05450_ (.A(_00320_),
    .Y(_01942_));
 INVx3_ASAP7_75t_R _05451_ (.A(_00321_),
    .Y(_01943_));
 INVx3_ASAP7_75t_R _05452_ (.A(net2067),
    .Y(_01944_));
 INVx3_ASAP7_75t_R _05453_ (.A(net2579),
    .Y(_01945_));
 INVx3_ASAP7_75t_R _05454_ (.A(net1969),
    .Y(_01946_));
 INVx2_ASAP7_75t_R _05455_ (.A(net1964),
    .Y(_01947_));
 INVx2_ASAP7_75t_R _05456_ (.A(_00326_),
    .Y(_01948_));
 INVx3_ASAP7_75t_R _05457_ (.A(_00327_),
    .Y(_01949_));
 INVx3_ASAP7_75t_R _05458_ (.A(_00328_),
    .Y(_01950_));
 INVx3_ASAP7_75t_R _05459_ (.A(_00329_),
    .Y(_01951_));
 INVx3_ASAP7_75t_R _05460_ (.A(_00330_),
    .Y(_01952_));
 INVx3_ASAP7_75t_R _05461_ (.A(_00331_),
    .Y(_01953_));
 INVx3_ASAP7_75t_R _05462_ (.A(_00332_),
    .Y(_01954_));
 INVx3_ASAP7_75t_R _05463_ (.A(net1962),
    .Y(_01955_));
 INVx3_ASAP7_75t_R _05464_ (.A(_00334_),
    .Y(_01956_));
 INVx3_ASAP7_75t_R _05465_ (.A(net2069),
    .Y(_01957_));
 INVx3_ASAP7_75t_R _05466_ (.A(_00336_),
    .Y(_01958_));
 INVx3_ASAP7_75t_R _05467_ (.A(net1989),
    .Y(_01959_));
 INVx3_ASAP7_75t_R _05468_ (.A(_00338_),
    .Y(_01960_));
 INVx3_ASAP7_75t_R _05469_ (.A(_00339_),
    .Y(_01961_));
 INVx3_ASAP7_75t_R _05470_ (.A(_00340_),
    .Y(_01962_));
 INVx3_ASAP7_75t_R _05471_ (.A(net1981),
    .Y(_01963_));
 INVx3_ASAP7_75t_R _05472_ (.A(_00342_),
    .Y(_01964_));
 INVx3_ASAP7_75t_R _05473_ (.A(_00343_),
    .Y(_01965_));
 INVx1_ASAP7_75t_R _05474_ (.A(net2027),
    .Y(_01966_));
 INVx3_ASAP7_75t_R _05475_ (.A(_00345_),
    .Y(_01967_));
 INVx3_ASAP7_75t_R _05476_ (.A(net1976),
    .Y(_01968_));
 INVx3_ASAP7_75t_R _05477_ (.A(net1992),
    .Y(_01969_));
 INVx3_ASAP7_75t_R _05478_ (.A(net1994),
    .Y(_01970_));
 INVx3_ASAP7_75t_R _05479_ (.A(_00349_),
    .Y(_01971_));
 INVx3_ASAP7_75t_R _05480_ (.A(net1972),
    .Y(_01972_));
 INVx1_ASAP7_75t_R _05481_ (.A(net2600),
    .Y(_01973_));
 INVx1_ASAP7_75t_R _05482_ (.A(net2602),
    .Y(_01974_));
 INVx1_ASAP7_75t_R _05483_ (.A(net2591),
    .Y(_01975_));
 INVx3_ASAP7_75t_R _05484_ (.A(_00354_),
    .Y(_01976_));
 INVx1_ASAP7_75t_L _05485_ (.A(net262),
    .Y(_01977_));
 INVx2_ASAP7_75t_R _05486_ (.A(_00662_),
    .Y(_01978_));
 INVx2_ASAP7_75t_R _05487_ (.A(_00663_),
    .Y(_01979_));
 INVx2_ASAP7_75t_R _05488_ (.A(net2136),
    .Y(_01980_));
 INVx2_ASAP7_75t_R _05489_ (.A(net2124),
    .Y(_01981_));
 INVx2_ASAP7_75t_R _05491_ (.A(_00667_),
    .Y(_01983_));
 INVx1_ASAP7_75t_R _05492_ (.A(net281),
    .Y(_01984_));
 INVx1_ASAP7_75t_R _05493_ (.A(net284),
    .Y(_01985_));
 INVx1_ASAP7_75t_R _05495_ (.A(net2156),
    .Y(_01987_));
 INVx2_ASAP7_75t_R _05496_ (.A(net2074),
    .Y(_01988_));
 INVx8_ASAP7_75t_R _05498_ (.A(_00358_),
    .Y(_01990_));
 AND2x2_ASAP7_75t_R _05499_ (.A(_01311_),
    .B(_01312_),
    .Y(_01991_));
 OA21x2_ASAP7_75t_R _05501_ (.A1(_01991_),
    .A2(net1920),
    .B(net582),
    .Y(_01993_));
 INVx1_ASAP7_75t_R _05502_ (.A(net302),
    .Y(_01994_));
 INVx1_ASAP7_75t_L _05503_ (.A(net1917),
    .Y(_01995_));
 INVx1_ASAP7_75t_R _05504_ (.A(net308),
    .Y(_01996_));
 INVx1_ASAP7_75t_R _05505_ (.A(net2106),
    .Y(_01997_));
 INVx1_ASAP7_75t_R _05506_ (.A(net310),
    .Y(_01998_));
 INVx2_ASAP7_75t_R _05507_ (.A(_00911_),
    .Y(_01999_));
 INVx1_ASAP7_75t_R _05508_ (.A(net295),
    .Y(_02000_));
 INVx1_ASAP7_75t_R _05509_ (.A(_00901_),
    .Y(_02001_));
 INVx1_ASAP7_75t_R _05510_ (.A(net2162),
    .Y(_02002_));
 INVx1_ASAP7_75t_R _05511_ (.A(_00903_),
    .Y(_02003_));
 INVx2_ASAP7_75t_R _05512_ (.A(_00904_),
    .Y(_02004_));
 INVx2_ASAP7_75t_R _05513_ (.A(_00905_),
    .Y(_02005_));
 INVx2_ASAP7_75t_L _05514_ (.A(net2572),
    .Y(_02006_));
 INVx1_ASAP7_75t_R _05515_ (.A(_01318_),
    .Y(_02007_));
 AO32x1_ASAP7_75t_R _05516_ (.A1(_02007_),
    .A2(_01316_),
    .A3(_01315_),
    .B1(_02007_),
    .B2(_01317_),
    .Y(_02008_));
 INVx2_ASAP7_75t_R _05517_ (.A(net2148),
    .Y(_02009_));
 INVx2_ASAP7_75t_R _05519_ (.A(net2144),
    .Y(_02011_));
 INVx3_ASAP7_75t_R _05520_ (.A(_01153_),
    .Y(_02012_));
 INVx2_ASAP7_75t_R _05521_ (.A(net2158),
    .Y(_02013_));
 INVx2_ASAP7_75t_R _05522_ (.A(net2154),
    .Y(_02014_));
 INVx1_ASAP7_75t_R _05523_ (.A(net312),
    .Y(_02015_));
 INVx1_ASAP7_75t_R _05524_ (.A(net314),
    .Y(_02016_));
 INVx2_ASAP7_75t_R _05525_ (.A(net2122),
    .Y(_02017_));
 INVx2_ASAP7_75t_R _05526_ (.A(net2120),
    .Y(_02018_));
 INVx2_ASAP7_75t_R _05527_ (.A(_01148_),
    .Y(_02019_));
 INVx2_ASAP7_75t_R _05528_ (.A(net2059),
    .Y(_02020_));
 INVx4_ASAP7_75t_SL _05529_ (.A(_01292_),
    .Y(_02021_));
 AND2x2_ASAP7_75t_R _05530_ (.A(_00357_),
    .B(net386),
    .Y(_02022_));
 AND4x1_ASAP7_75t_R _05531_ (.A(net2398),
    .B(_01294_),
    .C(_01296_),
    .D(_01293_),
    .Y(_02023_));
 INVx1_ASAP7_75t_R _05532_ (.A(_01316_),
    .Y(_02024_));
 INVx2_ASAP7_75t_R _05533_ (.A(_01315_),
    .Y(_02025_));
 INVx1_ASAP7_75t_R _05534_ (.A(_01317_),
    .Y(_02026_));
 OR5x2_ASAP7_75t_SL _05535_ (.A(_02024_),
    .B(_02025_),
    .C(_02026_),
    .D(_02007_),
    .E(_02006_),
    .Y(_02027_));
 INVx1_ASAP7_75t_SL _05536_ (.A(_02027_),
    .Y(_02028_));
 AND4x1_ASAP7_75t_R _05537_ (.A(_01991_),
    .B(net1920),
    .C(_01314_),
    .D(net577),
    .Y(_02029_));
 INVx1_ASAP7_75t_R _05538_ (.A(_01308_),
    .Y(_02030_));
 INVx1_ASAP7_75t_R _05539_ (.A(_01307_),
    .Y(_02031_));
 INVx1_ASAP7_75t_R _05540_ (.A(_01309_),
    .Y(_02032_));
 OR5x1_ASAP7_75t_L _05541_ (.A(_02030_),
    .B(_02031_),
    .C(_02032_),
    .D(_01841_),
    .E(net1878),
    .Y(_02033_));
 AND5x1_ASAP7_75t_SL _05542_ (.A(net579),
    .B(net589),
    .C(_02028_),
    .D(net705),
    .E(net605),
    .Y(_02034_));
 INVx1_ASAP7_75t_SL _05543_ (.A(_02034_),
    .Y(_02035_));
 INVx2_ASAP7_75t_R _05544_ (.A(_02029_),
    .Y(_02036_));
 OR3x2_ASAP7_75t_SL _05545_ (.A(_02035_),
    .B(_02036_),
    .C(net334),
    .Y(_02037_));
 INVx1_ASAP7_75t_R _05546_ (.A(_01293_),
    .Y(_02038_));
 AND2x4_ASAP7_75t_SL _05547_ (.A(net759),
    .B(_02038_),
    .Y(_02039_));
 INVx1_ASAP7_75t_R _05548_ (.A(_02039_),
    .Y(_02040_));
 INVx1_ASAP7_75t_R _05549_ (.A(net447),
    .Y(_02041_));
 INVx1_ASAP7_75t_R _05550_ (.A(_00117_),
    .Y(_02042_));
 AND2x6_ASAP7_75t_SL _05551_ (.A(_02039_),
    .B(net546),
    .Y(_02043_));
 AO32x1_ASAP7_75t_L _05552_ (.A1(net336),
    .A2(_01326_),
    .A3(net616),
    .B1(_02042_),
    .B2(_02043_),
    .Y(_02044_));
 INVx1_ASAP7_75t_R _05553_ (.A(net759),
    .Y(_02045_));
 INVx1_ASAP7_75t_R _05554_ (.A(_01294_),
    .Y(_02046_));
 OAI22x1_ASAP7_75t_SL _05555_ (.A1(_02046_),
    .A2(_02039_),
    .B1(net2398),
    .B2(net759),
    .Y(_02047_));
 AND2x4_ASAP7_75t_SL _05556_ (.A(_02047_),
    .B(net546),
    .Y(_02048_));
 INVx3_ASAP7_75t_L _05557_ (.A(_02048_),
    .Y(_02049_));
 AO32x1_ASAP7_75t_L _05558_ (.A1(_02044_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1052),
    .B2(net2400),
    .Y(_02050_));
 INVx1_ASAP7_75t_R _05559_ (.A(_00118_),
    .Y(_02051_));
 AO32x1_ASAP7_75t_L _05560_ (.A1(net336),
    .A2(_01327_),
    .A3(net616),
    .B1(_02051_),
    .B2(_02043_),
    .Y(_02052_));
 AO32x1_ASAP7_75t_L _05561_ (.A1(_02052_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1079),
    .B2(net2400),
    .Y(_02053_));
 INVx1_ASAP7_75t_R _05562_ (.A(_00119_),
    .Y(_02054_));
 AO32x1_ASAP7_75t_L _05563_ (.A1(net336),
    .A2(_01328_),
    .A3(net616),
    .B1(_02054_),
    .B2(_02043_),
    .Y(_02055_));
 AO32x1_ASAP7_75t_L _05564_ (.A1(_02055_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1090),
    .B2(net2400),
    .Y(_02056_));
 INVx1_ASAP7_75t_R _05565_ (.A(_00120_),
    .Y(_02057_));
 AO32x1_ASAP7_75t_SL _05566_ (.A1(net336),
    .A2(_01329_),
    .A3(net1915),
    .B1(_02057_),
    .B2(_02043_),
    .Y(_02058_));
 AO32x1_ASAP7_75t_L _05567_ (.A1(_02058_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1101),
    .B2(net2400),
    .Y(_02059_));
 INVx1_ASAP7_75t_R _05568_ (.A(_00121_),
    .Y(_02060_));
 AO32x1_ASAP7_75t_L _05569_ (.A1(net336),
    .A2(_01330_),
    .A3(net1915),
    .B1(_02060_),
    .B2(_02043_),
    .Y(_02061_));
 AO32x1_ASAP7_75t_SL _05570_ (.A1(_02061_),
    .A2(net516),
    .A3(net516),
    .B1(net1112),
    .B2(net2401),
    .Y(_02062_));
 INVx1_ASAP7_75t_R _05571_ (.A(_00122_),
    .Y(_02063_));
 AO32x1_ASAP7_75t_R _05572_ (.A1(_02040_),
    .A2(_01331_),
    .A3(net441),
    .B1(_02063_),
    .B2(_02043_),
    .Y(_02064_));
 AO32x1_ASAP7_75t_L _05573_ (.A1(_02064_),
    .A2(net516),
    .A3(net516),
    .B1(net1123),
    .B2(net2401),
    .Y(_02065_));
 INVx1_ASAP7_75t_R _05574_ (.A(_00123_),
    .Y(_02066_));
 AO32x1_ASAP7_75t_R _05575_ (.A1(_02040_),
    .A2(_01332_),
    .A3(net616),
    .B1(_02066_),
    .B2(_02043_),
    .Y(_02067_));
 AO32x1_ASAP7_75t_L _05576_ (.A1(_02067_),
    .A2(net516),
    .A3(net516),
    .B1(net1134),
    .B2(net2401),
    .Y(_02068_));
 INVx1_ASAP7_75t_R _05577_ (.A(_00124_),
    .Y(_02069_));
 AO32x1_ASAP7_75t_L _05578_ (.A1(net336),
    .A2(_01333_),
    .A3(net1915),
    .B1(_02069_),
    .B2(_02043_),
    .Y(_02070_));
 AO32x1_ASAP7_75t_SL _05579_ (.A1(_02070_),
    .A2(net516),
    .A3(net516),
    .B1(net1145),
    .B2(net2401),
    .Y(_02071_));
 INVx1_ASAP7_75t_R _05580_ (.A(_00125_),
    .Y(_02072_));
 AO32x1_ASAP7_75t_L _05581_ (.A1(net336),
    .A2(_01334_),
    .A3(net374),
    .B1(_02072_),
    .B2(net1930),
    .Y(_02073_));
 AO32x1_ASAP7_75t_SL _05582_ (.A1(_02073_),
    .A2(net516),
    .A3(net516),
    .B1(net1156),
    .B2(net2401),
    .Y(_02074_));
 INVx1_ASAP7_75t_R _05583_ (.A(_00126_),
    .Y(_02075_));
 AO32x1_ASAP7_75t_SL _05584_ (.A1(net336),
    .A2(_01335_),
    .A3(net374),
    .B1(_02075_),
    .B2(net1930),
    .Y(_02076_));
 AO32x1_ASAP7_75t_SL _05585_ (.A1(_02076_),
    .A2(net516),
    .A3(net516),
    .B1(net1167),
    .B2(net2401),
    .Y(_02077_));
 INVx1_ASAP7_75t_R _05586_ (.A(_00127_),
    .Y(_02078_));
 AO32x1_ASAP7_75t_L _05587_ (.A1(net336),
    .A2(_01336_),
    .A3(net1915),
    .B1(_02078_),
    .B2(_02043_),
    .Y(_02079_));
 AO32x1_ASAP7_75t_L _05588_ (.A1(_02079_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1063),
    .B2(net2400),
    .Y(_02080_));
 INVx1_ASAP7_75t_R _05589_ (.A(_00128_),
    .Y(_02081_));
 AO32x1_ASAP7_75t_L _05590_ (.A1(net336),
    .A2(_01337_),
    .A3(net1915),
    .B1(_02081_),
    .B2(_02043_),
    .Y(_02082_));
 AO32x1_ASAP7_75t_L _05591_ (.A1(_02082_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1070),
    .B2(net2400),
    .Y(_02083_));
 INVx1_ASAP7_75t_R _05592_ (.A(_00129_),
    .Y(_02084_));
 AO32x1_ASAP7_75t_L _05593_ (.A1(net336),
    .A2(_01338_),
    .A3(net616),
    .B1(_02084_),
    .B2(_02043_),
    .Y(_02085_));
 AO32x1_ASAP7_75t_L _05594_ (.A1(_02085_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1071),
    .B2(net2400),
    .Y(_02086_));
 INVx1_ASAP7_75t_R _05595_ (.A(_00130_),
    .Y(_02087_));
 AO32x1_ASAP7_75t_L _05596_ (.A1(net336),
    .A2(_01339_),
    .A3(net616),
    .B1(_02087_),
    .B2(_02043_),
    .Y(_02088_));
 AO32x1_ASAP7_75t_L _05597_ (.A1(_02088_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1072),
    .B2(net2400),
    .Y(_02089_));
 INVx1_ASAP7_75t_R _05598_ (.A(_00131_),
    .Y(_02090_));
 AO32x1_ASAP7_75t_R _05599_ (.A1(_02040_),
    .A2(_01340_),
    .A3(net616),
    .B1(_02090_),
    .B2(_02043_),
    .Y(_02091_));
 AO32x1_ASAP7_75t_L _05600_ (.A1(_02091_),
    .A2(net515),
    .A3(net515),
    .B1(net1073),
    .B2(net2400),
    .Y(_02092_));
 INVx1_ASAP7_75t_R _05601_ (.A(_00132_),
    .Y(_02093_));
 AO32x1_ASAP7_75t_L _05602_ (.A1(net336),
    .A2(_01341_),
    .A3(net616),
    .B1(_02093_),
    .B2(_02043_),
    .Y(_02094_));
 AO32x1_ASAP7_75t_L _05603_ (.A1(_02094_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1074),
    .B2(net2400),
    .Y(_02095_));
 INVx1_ASAP7_75t_R _05604_ (.A(_00133_),
    .Y(_02096_));
 AO32x1_ASAP7_75t_L _05605_ (.A1(net336),
    .A2(_01342_),
    .A3(net374),
    .B1(_02096_),
    .B2(net1930),
    .Y(_02097_));
 AO32x1_ASAP7_75t_L _05606_ (.A1(_02097_),
    .A2(net515),
    .A3(net515),
    .B1(net1075),
    .B2(net2400),
    .Y(_02098_));
 INVx1_ASAP7_75t_R _05607_ (.A(_00134_),
    .Y(_02099_));
 AO32x1_ASAP7_75t_R _05608_ (.A1(_02040_),
    .A2(_01343_),
    .A3(net616),
    .B1(_02099_),
    .B2(_02043_),
    .Y(_02100_));
 AO32x1_ASAP7_75t_L _05609_ (.A1(_02100_),
    .A2(net515),
    .A3(net515),
    .B1(net1076),
    .B2(net2400),
    .Y(_02101_));
 INVx1_ASAP7_75t_R _05610_ (.A(_00135_),
    .Y(_02102_));
 AO32x1_ASAP7_75t_R _05611_ (.A1(net1901),
    .A2(_01344_),
    .A3(net374),
    .B1(_02102_),
    .B2(net1930),
    .Y(_02103_));
 AO32x1_ASAP7_75t_SL _05612_ (.A1(_02103_),
    .A2(net515),
    .A3(net515),
    .B1(net1077),
    .B2(net2400),
    .Y(_02104_));
 INVx1_ASAP7_75t_R _05613_ (.A(_00136_),
    .Y(_02105_));
 AO32x1_ASAP7_75t_L _05614_ (.A1(net336),
    .A2(_01345_),
    .A3(net616),
    .B1(_02105_),
    .B2(_02043_),
    .Y(_02106_));
 AO32x1_ASAP7_75t_L _05615_ (.A1(_02106_),
    .A2(net515),
    .A3(net515),
    .B1(net1078),
    .B2(net2400),
    .Y(_02107_));
 INVx1_ASAP7_75t_R _05616_ (.A(_00137_),
    .Y(_02108_));
 AO32x1_ASAP7_75t_L _05617_ (.A1(net336),
    .A2(_01346_),
    .A3(net441),
    .B1(_02108_),
    .B2(net1930),
    .Y(_02109_));
 AO32x1_ASAP7_75t_L _05618_ (.A1(_02109_),
    .A2(net515),
    .A3(net515),
    .B1(net1080),
    .B2(net2400),
    .Y(_02110_));
 INVx1_ASAP7_75t_R _05619_ (.A(_00138_),
    .Y(_02111_));
 AO32x1_ASAP7_75t_L _05620_ (.A1(net336),
    .A2(_01347_),
    .A3(net1915),
    .B1(_02111_),
    .B2(_02043_),
    .Y(_02112_));
 AO32x1_ASAP7_75t_L _05621_ (.A1(_02112_),
    .A2(net515),
    .A3(net515),
    .B1(net1081),
    .B2(net2400),
    .Y(_02113_));
 INVx1_ASAP7_75t_R _05622_ (.A(_00139_),
    .Y(_02114_));
 AO32x1_ASAP7_75t_L _05623_ (.A1(net336),
    .A2(_01348_),
    .A3(net441),
    .B1(_02114_),
    .B2(net1930),
    .Y(_02115_));
 AO32x1_ASAP7_75t_L _05624_ (.A1(_02115_),
    .A2(net515),
    .A3(net515),
    .B1(net1082),
    .B2(net2400),
    .Y(_02116_));
 INVx1_ASAP7_75t_R _05625_ (.A(_00140_),
    .Y(_02117_));
 AO32x1_ASAP7_75t_L _05626_ (.A1(net336),
    .A2(_01349_),
    .A3(net1915),
    .B1(_02117_),
    .B2(_02043_),
    .Y(_02118_));
 AO32x1_ASAP7_75t_L _05627_ (.A1(_02118_),
    .A2(net515),
    .A3(net515),
    .B1(net1083),
    .B2(net2400),
    .Y(_02119_));
 INVx1_ASAP7_75t_R _05628_ (.A(_00141_),
    .Y(_02120_));
 AO32x1_ASAP7_75t_R _05629_ (.A1(net1901),
    .A2(_01350_),
    .A3(net441),
    .B1(_02120_),
    .B2(net1930),
    .Y(_02121_));
 AO32x1_ASAP7_75t_SL _05630_ (.A1(_02121_),
    .A2(net515),
    .A3(net515),
    .B1(net1084),
    .B2(net2400),
    .Y(_02122_));
 INVx1_ASAP7_75t_R _05631_ (.A(_00142_),
    .Y(_02123_));
 AO32x1_ASAP7_75t_L _05632_ (.A1(net336),
    .A2(_01351_),
    .A3(net1915),
    .B1(_02123_),
    .B2(_02043_),
    .Y(_02124_));
 AO32x1_ASAP7_75t_L _05633_ (.A1(_02124_),
    .A2(net515),
    .A3(net515),
    .B1(net1085),
    .B2(net2400),
    .Y(_02125_));
 INVx1_ASAP7_75t_R _05634_ (.A(_00143_),
    .Y(_02126_));
 AO32x1_ASAP7_75t_L _05635_ (.A1(net336),
    .A2(_01352_),
    .A3(net441),
    .B1(_02126_),
    .B2(net1930),
    .Y(_02127_));
 AO32x1_ASAP7_75t_L _05636_ (.A1(_02127_),
    .A2(net515),
    .A3(net515),
    .B1(net1086),
    .B2(net2400),
    .Y(_02128_));
 INVx1_ASAP7_75t_R _05637_ (.A(_00144_),
    .Y(_02129_));
 AO32x1_ASAP7_75t_L _05638_ (.A1(net336),
    .A2(_01353_),
    .A3(net444),
    .B1(_02129_),
    .B2(net1930),
    .Y(_02130_));
 AO32x1_ASAP7_75t_L _05639_ (.A1(_02130_),
    .A2(net515),
    .A3(net515),
    .B1(net1087),
    .B2(net2400),
    .Y(_02131_));
 INVx1_ASAP7_75t_R _05640_ (.A(_00145_),
    .Y(_02132_));
 AO32x1_ASAP7_75t_L _05641_ (.A1(net336),
    .A2(_01354_),
    .A3(net1915),
    .B1(_02132_),
    .B2(_02043_),
    .Y(_02133_));
 AO32x1_ASAP7_75t_L _05642_ (.A1(_02133_),
    .A2(net515),
    .A3(net515),
    .B1(net1088),
    .B2(net2400),
    .Y(_02134_));
 INVx1_ASAP7_75t_R _05643_ (.A(_00146_),
    .Y(_02135_));
 AO32x1_ASAP7_75t_L _05644_ (.A1(net336),
    .A2(_01355_),
    .A3(net1915),
    .B1(_02135_),
    .B2(_02043_),
    .Y(_02136_));
 AO32x1_ASAP7_75t_L _05645_ (.A1(_02136_),
    .A2(net515),
    .A3(net515),
    .B1(net1089),
    .B2(net2400),
    .Y(_02137_));
 INVx1_ASAP7_75t_R _05646_ (.A(_00147_),
    .Y(_02138_));
 AO32x1_ASAP7_75t_L _05647_ (.A1(net336),
    .A2(_01356_),
    .A3(net444),
    .B1(_02138_),
    .B2(net1930),
    .Y(_02139_));
 AO32x1_ASAP7_75t_L _05648_ (.A1(_02139_),
    .A2(net515),
    .A3(net515),
    .B1(net1091),
    .B2(net2400),
    .Y(_02140_));
 INVx1_ASAP7_75t_R _05649_ (.A(_00148_),
    .Y(_02141_));
 AO32x1_ASAP7_75t_L _05650_ (.A1(net336),
    .A2(_01357_),
    .A3(net1915),
    .B1(_02141_),
    .B2(_02043_),
    .Y(_02142_));
 AO32x1_ASAP7_75t_SL _05651_ (.A1(_02142_),
    .A2(net515),
    .A3(net515),
    .B1(net1092),
    .B2(net2400),
    .Y(_02143_));
 INVx1_ASAP7_75t_R _05652_ (.A(_00149_),
    .Y(_02144_));
 AO32x1_ASAP7_75t_L _05653_ (.A1(net336),
    .A2(_01358_),
    .A3(net444),
    .B1(_02144_),
    .B2(net1930),
    .Y(_02145_));
 AO32x1_ASAP7_75t_L _05654_ (.A1(_02145_),
    .A2(net515),
    .A3(net515),
    .B1(net1093),
    .B2(net2400),
    .Y(_02146_));
 INVx1_ASAP7_75t_R _05655_ (.A(_00150_),
    .Y(_02147_));
 AO32x1_ASAP7_75t_L _05656_ (.A1(net336),
    .A2(_01359_),
    .A3(net1915),
    .B1(_02147_),
    .B2(_02043_),
    .Y(_02148_));
 AO32x1_ASAP7_75t_L _05657_ (.A1(_02148_),
    .A2(net515),
    .A3(net515),
    .B1(net1094),
    .B2(net2400),
    .Y(_02149_));
 INVx1_ASAP7_75t_R _05658_ (.A(_00151_),
    .Y(_02150_));
 AO32x1_ASAP7_75t_L _05659_ (.A1(net336),
    .A2(_01360_),
    .A3(net444),
    .B1(_02150_),
    .B2(net1930),
    .Y(_02151_));
 AO32x1_ASAP7_75t_L _05660_ (.A1(_02151_),
    .A2(net515),
    .A3(net515),
    .B1(net1095),
    .B2(net2400),
    .Y(_02152_));
 INVx1_ASAP7_75t_R _05661_ (.A(_00152_),
    .Y(_02153_));
 AO32x1_ASAP7_75t_R _05662_ (.A1(net336),
    .A2(_01361_),
    .A3(net374),
    .B1(_02153_),
    .B2(net1930),
    .Y(_02154_));
 AO32x1_ASAP7_75t_SL _05663_ (.A1(_02154_),
    .A2(net515),
    .A3(net515),
    .B1(net1096),
    .B2(net2400),
    .Y(_02155_));
 INVx1_ASAP7_75t_R _05664_ (.A(_00153_),
    .Y(_02156_));
 AO32x1_ASAP7_75t_L _05665_ (.A1(net336),
    .A2(_01362_),
    .A3(net1915),
    .B1(_02156_),
    .B2(_02043_),
    .Y(_02157_));
 AO32x1_ASAP7_75t_L _05666_ (.A1(_02157_),
    .A2(net515),
    .A3(net515),
    .B1(net1097),
    .B2(net2400),
    .Y(_02158_));
 INVx1_ASAP7_75t_R _05667_ (.A(_00154_),
    .Y(_02159_));
 AO32x1_ASAP7_75t_L _05668_ (.A1(net336),
    .A2(_01363_),
    .A3(net441),
    .B1(_02159_),
    .B2(net1930),
    .Y(_02160_));
 AO32x1_ASAP7_75t_L _05669_ (.A1(_02160_),
    .A2(net515),
    .A3(net516),
    .B1(net1098),
    .B2(net2400),
    .Y(_02161_));
 INVx1_ASAP7_75t_R _05670_ (.A(_00155_),
    .Y(_02162_));
 AO32x1_ASAP7_75t_L _05671_ (.A1(net336),
    .A2(_01364_),
    .A3(net1915),
    .B1(_02162_),
    .B2(_02043_),
    .Y(_02163_));
 AO32x1_ASAP7_75t_SL _05672_ (.A1(_02163_),
    .A2(net516),
    .A3(net516),
    .B1(net1099),
    .B2(net2400),
    .Y(_02164_));
 INVx1_ASAP7_75t_R _05673_ (.A(_00156_),
    .Y(_02165_));
 AO32x1_ASAP7_75t_R _05674_ (.A1(net1901),
    .A2(_01365_),
    .A3(net374),
    .B1(_02165_),
    .B2(net1930),
    .Y(_02166_));
 AO32x1_ASAP7_75t_SL _05675_ (.A1(_02166_),
    .A2(net515),
    .A3(net516),
    .B1(net1100),
    .B2(net2400),
    .Y(_02167_));
 INVx1_ASAP7_75t_R _05676_ (.A(_00157_),
    .Y(_02168_));
 AO32x1_ASAP7_75t_L _05677_ (.A1(net336),
    .A2(_01366_),
    .A3(net441),
    .B1(_02168_),
    .B2(net1930),
    .Y(_02169_));
 AO32x1_ASAP7_75t_L _05678_ (.A1(_02169_),
    .A2(net516),
    .A3(net516),
    .B1(net1102),
    .B2(net2400),
    .Y(_02170_));
 INVx1_ASAP7_75t_R _05679_ (.A(_00158_),
    .Y(_02171_));
 AO32x1_ASAP7_75t_L _05680_ (.A1(net336),
    .A2(_01367_),
    .A3(net441),
    .B1(_02171_),
    .B2(net1930),
    .Y(_02172_));
 AO32x1_ASAP7_75t_L _05681_ (.A1(_02172_),
    .A2(net516),
    .A3(net516),
    .B1(net1103),
    .B2(net2400),
    .Y(_02173_));
 INVx1_ASAP7_75t_R _05682_ (.A(_00159_),
    .Y(_02174_));
 AO32x1_ASAP7_75t_R _05683_ (.A1(net1901),
    .A2(_01368_),
    .A3(net599),
    .B1(_02174_),
    .B2(net1930),
    .Y(_02175_));
 AO32x1_ASAP7_75t_SL _05684_ (.A1(_02175_),
    .A2(net516),
    .A3(net516),
    .B1(net1104),
    .B2(net2400),
    .Y(_02176_));
 INVx1_ASAP7_75t_R _05685_ (.A(_00160_),
    .Y(_02177_));
 AO32x1_ASAP7_75t_R _05686_ (.A1(_02040_),
    .A2(_01369_),
    .A3(net546),
    .B1(_02177_),
    .B2(_02043_),
    .Y(_02178_));
 AO32x1_ASAP7_75t_L _05687_ (.A1(_02178_),
    .A2(net516),
    .A3(net516),
    .B1(net1105),
    .B2(net2400),
    .Y(_02179_));
 INVx1_ASAP7_75t_R _05688_ (.A(_00161_),
    .Y(_02180_));
 AO32x1_ASAP7_75t_R _05689_ (.A1(net1901),
    .A2(_01370_),
    .A3(net599),
    .B1(_02180_),
    .B2(net1930),
    .Y(_02181_));
 AO32x1_ASAP7_75t_L _05690_ (.A1(_02181_),
    .A2(net516),
    .A3(net516),
    .B1(net1106),
    .B2(net2400),
    .Y(_02182_));
 INVx1_ASAP7_75t_R _05691_ (.A(_00162_),
    .Y(_02183_));
 AO32x1_ASAP7_75t_R _05692_ (.A1(net1901),
    .A2(_01371_),
    .A3(net599),
    .B1(_02183_),
    .B2(net1930),
    .Y(_02184_));
 AO32x1_ASAP7_75t_L _05693_ (.A1(_02184_),
    .A2(net516),
    .A3(net516),
    .B1(net1107),
    .B2(net2400),
    .Y(_02185_));
 INVx1_ASAP7_75t_R _05694_ (.A(_00163_),
    .Y(_02186_));
 AO32x1_ASAP7_75t_R _05695_ (.A1(_02040_),
    .A2(_01372_),
    .A3(net546),
    .B1(_02186_),
    .B2(_02043_),
    .Y(_02187_));
 AO32x1_ASAP7_75t_L _05696_ (.A1(_02187_),
    .A2(net516),
    .A3(net516),
    .B1(net1108),
    .B2(net2400),
    .Y(_02188_));
 INVx1_ASAP7_75t_R _05697_ (.A(_00164_),
    .Y(_02189_));
 AO32x1_ASAP7_75t_R _05698_ (.A1(net1901),
    .A2(_01373_),
    .A3(net599),
    .B1(_02189_),
    .B2(net1930),
    .Y(_02190_));
 AO32x1_ASAP7_75t_L _05699_ (.A1(_02190_),
    .A2(net516),
    .A3(net516),
    .B1(net1109),
    .B2(net2401),
    .Y(_02191_));
 INVx1_ASAP7_75t_R _05700_ (.A(_00165_),
    .Y(_02192_));
 AO32x1_ASAP7_75t_R _05701_ (.A1(net1901),
    .A2(_01374_),
    .A3(net599),
    .B1(_02192_),
    .B2(net1930),
    .Y(_02193_));
 AO32x1_ASAP7_75t_L _05702_ (.A1(_02193_),
    .A2(net516),
    .A3(net516),
    .B1(net1110),
    .B2(net2400),
    .Y(_02194_));
 INVx1_ASAP7_75t_R _05703_ (.A(_00166_),
    .Y(_02195_));
 AO32x1_ASAP7_75t_L _05704_ (.A1(net336),
    .A2(_01375_),
    .A3(net441),
    .B1(_02195_),
    .B2(net1930),
    .Y(_02196_));
 AO32x1_ASAP7_75t_L _05705_ (.A1(_02196_),
    .A2(net516),
    .A3(net516),
    .B1(net1111),
    .B2(net2401),
    .Y(_02197_));
 INVx1_ASAP7_75t_R _05706_ (.A(_00167_),
    .Y(_02198_));
 AO32x1_ASAP7_75t_R _05707_ (.A1(net1901),
    .A2(_01376_),
    .A3(net376),
    .B1(_02198_),
    .B2(net1930),
    .Y(_02199_));
 AO32x1_ASAP7_75t_L _05708_ (.A1(_02199_),
    .A2(net516),
    .A3(net516),
    .B1(net1113),
    .B2(net2401),
    .Y(_02200_));
 INVx1_ASAP7_75t_R _05709_ (.A(_00168_),
    .Y(_02201_));
 AO32x1_ASAP7_75t_L _05710_ (.A1(net336),
    .A2(_01377_),
    .A3(net1915),
    .B1(_02201_),
    .B2(net1930),
    .Y(_02202_));
 AO32x1_ASAP7_75t_SL _05711_ (.A1(_02202_),
    .A2(net516),
    .A3(net516),
    .B1(net1114),
    .B2(net2401),
    .Y(_02203_));
 INVx1_ASAP7_75t_R _05712_ (.A(_00169_),
    .Y(_02204_));
 AO32x1_ASAP7_75t_R _05713_ (.A1(net1901),
    .A2(_01378_),
    .A3(net376),
    .B1(_02204_),
    .B2(net1929),
    .Y(_02205_));
 AO32x1_ASAP7_75t_L _05714_ (.A1(_02205_),
    .A2(net516),
    .A3(net516),
    .B1(net1115),
    .B2(net2401),
    .Y(_02206_));
 INVx1_ASAP7_75t_R _05715_ (.A(_00170_),
    .Y(_02207_));
 AO32x1_ASAP7_75t_R _05716_ (.A1(net1901),
    .A2(_01379_),
    .A3(net376),
    .B1(_02207_),
    .B2(net1929),
    .Y(_02208_));
 AO32x1_ASAP7_75t_L _05717_ (.A1(_02208_),
    .A2(net516),
    .A3(net516),
    .B1(net1116),
    .B2(net2401),
    .Y(_02209_));
 INVx1_ASAP7_75t_R _05718_ (.A(_00171_),
    .Y(_02210_));
 AO32x1_ASAP7_75t_L _05719_ (.A1(net336),
    .A2(_01380_),
    .A3(net1915),
    .B1(_02210_),
    .B2(net1930),
    .Y(_02211_));
 AO32x1_ASAP7_75t_L _05720_ (.A1(_02211_),
    .A2(net522),
    .A3(net522),
    .B1(net1117),
    .B2(net2401),
    .Y(_02212_));
 INVx1_ASAP7_75t_R _05721_ (.A(_00172_),
    .Y(_02213_));
 AO32x1_ASAP7_75t_R _05722_ (.A1(net1901),
    .A2(_01381_),
    .A3(net376),
    .B1(_02213_),
    .B2(net1929),
    .Y(_02214_));
 AO32x1_ASAP7_75t_L _05723_ (.A1(_02214_),
    .A2(net522),
    .A3(net522),
    .B1(net1118),
    .B2(net2401),
    .Y(_02215_));
 INVx1_ASAP7_75t_R _05724_ (.A(_00173_),
    .Y(_02216_));
 AO32x1_ASAP7_75t_R _05725_ (.A1(net1901),
    .A2(_01382_),
    .A3(net599),
    .B1(_02216_),
    .B2(net1930),
    .Y(_02217_));
 AO32x1_ASAP7_75t_L _05726_ (.A1(_02217_),
    .A2(net522),
    .A3(net522),
    .B1(net1119),
    .B2(net2401),
    .Y(_02218_));
 INVx1_ASAP7_75t_R _05727_ (.A(_00174_),
    .Y(_02219_));
 AO32x1_ASAP7_75t_R _05728_ (.A1(net1901),
    .A2(_01383_),
    .A3(net376),
    .B1(_02219_),
    .B2(net1929),
    .Y(_02220_));
 AO32x1_ASAP7_75t_L _05729_ (.A1(_02220_),
    .A2(net522),
    .A3(net522),
    .B1(net1120),
    .B2(net2401),
    .Y(_02221_));
 INVx1_ASAP7_75t_R _05730_ (.A(_00175_),
    .Y(_02222_));
 AO32x1_ASAP7_75t_L _05731_ (.A1(net1901),
    .A2(_01384_),
    .A3(net374),
    .B1(_02222_),
    .B2(net1930),
    .Y(_02223_));
 AO32x1_ASAP7_75t_SL _05732_ (.A1(_02223_),
    .A2(net522),
    .A3(net522),
    .B1(net1121),
    .B2(net2401),
    .Y(_02224_));
 INVx1_ASAP7_75t_R _05733_ (.A(_00176_),
    .Y(_02225_));
 AO32x1_ASAP7_75t_R _05734_ (.A1(net1901),
    .A2(_01385_),
    .A3(net599),
    .B1(_02225_),
    .B2(net1930),
    .Y(_02226_));
 AO32x1_ASAP7_75t_L _05735_ (.A1(_02226_),
    .A2(net516),
    .A3(net522),
    .B1(net1122),
    .B2(net2401),
    .Y(_02227_));
 INVx1_ASAP7_75t_R _05736_ (.A(_00177_),
    .Y(_02228_));
 AO32x1_ASAP7_75t_SL _05737_ (.A1(net1901),
    .A2(_01386_),
    .A3(net599),
    .B1(_02228_),
    .B2(net1930),
    .Y(_02229_));
 AO32x1_ASAP7_75t_L _05738_ (.A1(_02229_),
    .A2(net522),
    .A3(net522),
    .B1(net1124),
    .B2(net2401),
    .Y(_02230_));
 INVx1_ASAP7_75t_R _05739_ (.A(_00178_),
    .Y(_02231_));
 AO32x1_ASAP7_75t_R _05740_ (.A1(net1901),
    .A2(_01387_),
    .A3(net374),
    .B1(_02231_),
    .B2(net1930),
    .Y(_02232_));
 AO32x1_ASAP7_75t_SL _05741_ (.A1(_02232_),
    .A2(net522),
    .A3(net522),
    .B1(net1125),
    .B2(net2401),
    .Y(_02233_));
 INVx1_ASAP7_75t_R _05742_ (.A(_00179_),
    .Y(_02234_));
 AO32x1_ASAP7_75t_R _05743_ (.A1(net1901),
    .A2(_01388_),
    .A3(net376),
    .B1(_02234_),
    .B2(net1929),
    .Y(_02235_));
 AO32x1_ASAP7_75t_L _05744_ (.A1(_02235_),
    .A2(net522),
    .A3(net522),
    .B1(net1126),
    .B2(net2401),
    .Y(_02236_));
 INVx1_ASAP7_75t_R _05745_ (.A(_00180_),
    .Y(_02237_));
 AO32x1_ASAP7_75t_L _05746_ (.A1(net1901),
    .A2(_01389_),
    .A3(net373),
    .B1(_02237_),
    .B2(net1930),
    .Y(_02238_));
 AO32x1_ASAP7_75t_SL _05747_ (.A1(_02238_),
    .A2(net522),
    .A3(net522),
    .B1(net1127),
    .B2(net2401),
    .Y(_02239_));
 INVx1_ASAP7_75t_R _05748_ (.A(_00181_),
    .Y(_02240_));
 AO32x1_ASAP7_75t_R _05749_ (.A1(net1901),
    .A2(_01390_),
    .A3(net599),
    .B1(_02240_),
    .B2(_02043_),
    .Y(_02241_));
 AO32x1_ASAP7_75t_L _05750_ (.A1(_02241_),
    .A2(net522),
    .A3(net522),
    .B1(net1128),
    .B2(net2401),
    .Y(_02242_));
 INVx1_ASAP7_75t_R _05751_ (.A(_00182_),
    .Y(_02243_));
 AO32x1_ASAP7_75t_R _05752_ (.A1(net1901),
    .A2(_01391_),
    .A3(net599),
    .B1(_02243_),
    .B2(_02043_),
    .Y(_02244_));
 AO32x1_ASAP7_75t_L _05753_ (.A1(_02244_),
    .A2(net522),
    .A3(net522),
    .B1(net1129),
    .B2(net2401),
    .Y(_02245_));
 INVx1_ASAP7_75t_R _05754_ (.A(_00183_),
    .Y(_02246_));
 AO32x1_ASAP7_75t_R _05755_ (.A1(net1901),
    .A2(_01392_),
    .A3(net599),
    .B1(_02246_),
    .B2(_02043_),
    .Y(_02247_));
 AO32x1_ASAP7_75t_L _05756_ (.A1(_02247_),
    .A2(net522),
    .A3(net522),
    .B1(net1130),
    .B2(net2401),
    .Y(_02248_));
 INVx1_ASAP7_75t_R _05757_ (.A(_00184_),
    .Y(_02249_));
 AO32x1_ASAP7_75t_L _05758_ (.A1(net1901),
    .A2(_01393_),
    .A3(net374),
    .B1(_02249_),
    .B2(net1930),
    .Y(_02250_));
 AO32x1_ASAP7_75t_SL _05759_ (.A1(_02250_),
    .A2(net522),
    .A3(net522),
    .B1(net1131),
    .B2(net2401),
    .Y(_02251_));
 INVx1_ASAP7_75t_R _05760_ (.A(_00185_),
    .Y(_02252_));
 AO32x1_ASAP7_75t_L _05761_ (.A1(net1901),
    .A2(_01394_),
    .A3(net374),
    .B1(_02252_),
    .B2(net1930),
    .Y(_02253_));
 AO32x1_ASAP7_75t_SL _05762_ (.A1(_02253_),
    .A2(net522),
    .A3(net522),
    .B1(net1132),
    .B2(net2401),
    .Y(_02254_));
 INVx1_ASAP7_75t_R _05763_ (.A(_00186_),
    .Y(_02255_));
 AO32x1_ASAP7_75t_L _05764_ (.A1(net1901),
    .A2(_01395_),
    .A3(net374),
    .B1(_02255_),
    .B2(net1930),
    .Y(_02256_));
 AO32x1_ASAP7_75t_SL _05765_ (.A1(_02256_),
    .A2(net522),
    .A3(net522),
    .B1(net1133),
    .B2(net2401),
    .Y(_02257_));
 INVx1_ASAP7_75t_R _05766_ (.A(_00187_),
    .Y(_02258_));
 AO32x1_ASAP7_75t_L _05767_ (.A1(net1901),
    .A2(_01396_),
    .A3(net374),
    .B1(_02258_),
    .B2(net1930),
    .Y(_02259_));
 AO32x1_ASAP7_75t_SL _05768_ (.A1(_02259_),
    .A2(net522),
    .A3(net522),
    .B1(net1135),
    .B2(net2401),
    .Y(_02260_));
 INVx1_ASAP7_75t_R _05769_ (.A(_00188_),
    .Y(_02261_));
 AO32x1_ASAP7_75t_R _05770_ (.A1(net1901),
    .A2(_01397_),
    .A3(net599),
    .B1(_02261_),
    .B2(_02043_),
    .Y(_02262_));
 AO32x1_ASAP7_75t_SL _05771_ (.A1(_02262_),
    .A2(net522),
    .A3(net522),
    .B1(net1136),
    .B2(net2401),
    .Y(_02263_));
 INVx1_ASAP7_75t_R _05772_ (.A(_00189_),
    .Y(_02264_));
 AO32x1_ASAP7_75t_SL _05773_ (.A1(net1901),
    .A2(_01398_),
    .A3(net376),
    .B1(_02264_),
    .B2(net1929),
    .Y(_02265_));
 AO32x1_ASAP7_75t_L _05774_ (.A1(_02265_),
    .A2(net522),
    .A3(net522),
    .B1(net1137),
    .B2(net2401),
    .Y(_02266_));
 INVx1_ASAP7_75t_R _05775_ (.A(_00190_),
    .Y(_02267_));
 AO32x1_ASAP7_75t_SL _05776_ (.A1(net1901),
    .A2(_01399_),
    .A3(net376),
    .B1(_02267_),
    .B2(net1929),
    .Y(_02268_));
 AO32x1_ASAP7_75t_L _05777_ (.A1(_02268_),
    .A2(net522),
    .A3(net522),
    .B1(net1138),
    .B2(net2401),
    .Y(_02269_));
 INVx1_ASAP7_75t_R _05778_ (.A(_00191_),
    .Y(_02270_));
 AO32x1_ASAP7_75t_SL _05779_ (.A1(net1901),
    .A2(_01400_),
    .A3(net376),
    .B1(_02270_),
    .B2(net1929),
    .Y(_02271_));
 AO32x1_ASAP7_75t_SL _05780_ (.A1(_02271_),
    .A2(net522),
    .A3(net522),
    .B1(net1139),
    .B2(net2401),
    .Y(_02272_));
 INVx1_ASAP7_75t_R _05781_ (.A(_00192_),
    .Y(_02273_));
 AO32x1_ASAP7_75t_SL _05782_ (.A1(net1901),
    .A2(_01401_),
    .A3(net376),
    .B1(_02273_),
    .B2(net1929),
    .Y(_02274_));
 AO32x1_ASAP7_75t_L _05783_ (.A1(_02274_),
    .A2(net522),
    .A3(net522),
    .B1(net1140),
    .B2(net2401),
    .Y(_02275_));
 INVx1_ASAP7_75t_R _05784_ (.A(_00193_),
    .Y(_02276_));
 AO32x1_ASAP7_75t_SL _05785_ (.A1(net1901),
    .A2(_01402_),
    .A3(net376),
    .B1(_02276_),
    .B2(net1929),
    .Y(_02277_));
 AO32x1_ASAP7_75t_L _05786_ (.A1(_02277_),
    .A2(net522),
    .A3(net521),
    .B1(net1141),
    .B2(net2401),
    .Y(_02278_));
 INVx1_ASAP7_75t_R _05787_ (.A(_00194_),
    .Y(_02279_));
 AO32x1_ASAP7_75t_SL _05788_ (.A1(net1901),
    .A2(_01403_),
    .A3(net376),
    .B1(_02279_),
    .B2(net1929),
    .Y(_02280_));
 AO32x1_ASAP7_75t_SL _05789_ (.A1(_02280_),
    .A2(net521),
    .A3(net521),
    .B1(net1142),
    .B2(net2401),
    .Y(_02281_));
 INVx1_ASAP7_75t_R _05790_ (.A(_00195_),
    .Y(_02282_));
 AO32x1_ASAP7_75t_SL _05791_ (.A1(net1901),
    .A2(_01404_),
    .A3(net376),
    .B1(_02282_),
    .B2(net1929),
    .Y(_02283_));
 AO32x1_ASAP7_75t_L _05792_ (.A1(_02283_),
    .A2(net521),
    .A3(net521),
    .B1(net1143),
    .B2(net2401),
    .Y(_02284_));
 INVx1_ASAP7_75t_R _05793_ (.A(_00196_),
    .Y(_02285_));
 AO32x1_ASAP7_75t_SL _05794_ (.A1(net1901),
    .A2(_01405_),
    .A3(net376),
    .B1(_02285_),
    .B2(net1929),
    .Y(_02286_));
 AO32x1_ASAP7_75t_SL _05795_ (.A1(_02286_),
    .A2(net521),
    .A3(net521),
    .B1(net1144),
    .B2(net2401),
    .Y(_02287_));
 INVx1_ASAP7_75t_R _05796_ (.A(_00197_),
    .Y(_02288_));
 AO32x1_ASAP7_75t_L _05797_ (.A1(net1901),
    .A2(_01406_),
    .A3(net376),
    .B1(_02288_),
    .B2(net1929),
    .Y(_02289_));
 AO32x1_ASAP7_75t_SL _05798_ (.A1(_02289_),
    .A2(net521),
    .A3(net521),
    .B1(net1146),
    .B2(net2401),
    .Y(_02290_));
 INVx1_ASAP7_75t_R _05799_ (.A(_00198_),
    .Y(_02291_));
 AO32x1_ASAP7_75t_SL _05800_ (.A1(net1901),
    .A2(_01407_),
    .A3(net376),
    .B1(_02291_),
    .B2(net1929),
    .Y(_02292_));
 AO32x1_ASAP7_75t_SL _05801_ (.A1(_02292_),
    .A2(net521),
    .A3(net521),
    .B1(net1147),
    .B2(net2401),
    .Y(_02293_));
 INVx1_ASAP7_75t_R _05802_ (.A(_00199_),
    .Y(_02294_));
 AO32x1_ASAP7_75t_SL _05803_ (.A1(net1901),
    .A2(_01408_),
    .A3(net376),
    .B1(_02294_),
    .B2(net1929),
    .Y(_02295_));
 AO32x1_ASAP7_75t_SL _05804_ (.A1(_02295_),
    .A2(net521),
    .A3(net521),
    .B1(net1148),
    .B2(net2401),
    .Y(_02296_));
 INVx1_ASAP7_75t_R _05805_ (.A(_00200_),
    .Y(_02297_));
 AO32x1_ASAP7_75t_SL _05806_ (.A1(net1901),
    .A2(_01409_),
    .A3(net376),
    .B1(_02297_),
    .B2(net1929),
    .Y(_02298_));
 AO32x1_ASAP7_75t_SL _05807_ (.A1(_02298_),
    .A2(net521),
    .A3(net521),
    .B1(net1149),
    .B2(net2401),
    .Y(_02299_));
 INVx1_ASAP7_75t_R _05808_ (.A(_00201_),
    .Y(_02300_));
 AO32x1_ASAP7_75t_SL _05809_ (.A1(net1901),
    .A2(_01410_),
    .A3(net376),
    .B1(_02300_),
    .B2(net1929),
    .Y(_02301_));
 AO32x1_ASAP7_75t_SL _05810_ (.A1(_02301_),
    .A2(net521),
    .A3(net521),
    .B1(net1150),
    .B2(net2401),
    .Y(_02302_));
 INVx1_ASAP7_75t_R _05811_ (.A(_00202_),
    .Y(_02303_));
 AO32x1_ASAP7_75t_SL _05812_ (.A1(net1901),
    .A2(_01411_),
    .A3(net376),
    .B1(_02303_),
    .B2(net1929),
    .Y(_02304_));
 AO32x1_ASAP7_75t_SL _05813_ (.A1(_02304_),
    .A2(net521),
    .A3(net521),
    .B1(net1151),
    .B2(net2401),
    .Y(_02305_));
 INVx1_ASAP7_75t_R _05814_ (.A(_00203_),
    .Y(_02306_));
 AO32x1_ASAP7_75t_L _05815_ (.A1(net1901),
    .A2(_01412_),
    .A3(net376),
    .B1(_02306_),
    .B2(net1929),
    .Y(_02307_));
 AO32x1_ASAP7_75t_SL _05816_ (.A1(_02307_),
    .A2(net521),
    .A3(net521),
    .B1(net1152),
    .B2(net2401),
    .Y(_02308_));
 INVx1_ASAP7_75t_R _05817_ (.A(_00204_),
    .Y(_02309_));
 AO32x1_ASAP7_75t_SL _05818_ (.A1(net1901),
    .A2(_01413_),
    .A3(net376),
    .B1(_02309_),
    .B2(net1929),
    .Y(_02310_));
 AO32x1_ASAP7_75t_SL _05819_ (.A1(_02310_),
    .A2(net521),
    .A3(net521),
    .B1(net1153),
    .B2(net2401),
    .Y(_02311_));
 INVx1_ASAP7_75t_R _05820_ (.A(_00205_),
    .Y(_02312_));
 AO32x1_ASAP7_75t_L _05821_ (.A1(net1901),
    .A2(_01414_),
    .A3(net376),
    .B1(_02312_),
    .B2(net1929),
    .Y(_02313_));
 AO32x1_ASAP7_75t_SL _05822_ (.A1(_02313_),
    .A2(net521),
    .A3(net521),
    .B1(net1154),
    .B2(net2401),
    .Y(_02314_));
 INVx1_ASAP7_75t_R _05823_ (.A(_00206_),
    .Y(_02315_));
 AO32x1_ASAP7_75t_SL _05824_ (.A1(net1901),
    .A2(_01415_),
    .A3(net376),
    .B1(_02315_),
    .B2(net1929),
    .Y(_02316_));
 AO32x1_ASAP7_75t_SL _05825_ (.A1(_02316_),
    .A2(net521),
    .A3(net521),
    .B1(net1155),
    .B2(net2401),
    .Y(_02317_));
 INVx1_ASAP7_75t_R _05826_ (.A(_00207_),
    .Y(_02318_));
 AO32x1_ASAP7_75t_SL _05827_ (.A1(net1901),
    .A2(_01416_),
    .A3(net376),
    .B1(_02318_),
    .B2(net1929),
    .Y(_02319_));
 AO32x1_ASAP7_75t_SL _05828_ (.A1(_02319_),
    .A2(net522),
    .A3(net521),
    .B1(net1157),
    .B2(net2401),
    .Y(_02320_));
 INVx1_ASAP7_75t_R _05829_ (.A(_00208_),
    .Y(_02321_));
 AO32x1_ASAP7_75t_SL _05830_ (.A1(net1901),
    .A2(_01417_),
    .A3(net599),
    .B1(_02321_),
    .B2(_02043_),
    .Y(_02322_));
 AO32x1_ASAP7_75t_SL _05831_ (.A1(_02322_),
    .A2(net521),
    .A3(net521),
    .B1(net1158),
    .B2(net2401),
    .Y(_02323_));
 INVx1_ASAP7_75t_R _05832_ (.A(_00209_),
    .Y(_02324_));
 AO32x1_ASAP7_75t_SL _05833_ (.A1(net1901),
    .A2(_01418_),
    .A3(net376),
    .B1(_02324_),
    .B2(net1929),
    .Y(_02325_));
 AO32x1_ASAP7_75t_SL _05834_ (.A1(_02325_),
    .A2(net521),
    .A3(net521),
    .B1(net1159),
    .B2(net2401),
    .Y(_02326_));
 INVx1_ASAP7_75t_R _05835_ (.A(_00210_),
    .Y(_02327_));
 AO32x1_ASAP7_75t_SL _05836_ (.A1(net1901),
    .A2(_01419_),
    .A3(net376),
    .B1(_02327_),
    .B2(net1929),
    .Y(_02328_));
 AO32x1_ASAP7_75t_SL _05837_ (.A1(_02328_),
    .A2(net521),
    .A3(net521),
    .B1(net1160),
    .B2(net2401),
    .Y(_02329_));
 INVx1_ASAP7_75t_R _05838_ (.A(_00211_),
    .Y(_02330_));
 AO32x1_ASAP7_75t_SL _05839_ (.A1(net1901),
    .A2(_01420_),
    .A3(net376),
    .B1(_02330_),
    .B2(net1929),
    .Y(_02331_));
 AO32x1_ASAP7_75t_SL _05840_ (.A1(_02331_),
    .A2(net521),
    .A3(net521),
    .B1(net1161),
    .B2(net2401),
    .Y(_02332_));
 INVx1_ASAP7_75t_R _05841_ (.A(_00212_),
    .Y(_02333_));
 AO32x1_ASAP7_75t_SL _05842_ (.A1(net1901),
    .A2(_01421_),
    .A3(net376),
    .B1(_02333_),
    .B2(net1929),
    .Y(_02334_));
 AO32x1_ASAP7_75t_SL _05843_ (.A1(_02334_),
    .A2(net521),
    .A3(net521),
    .B1(net1162),
    .B2(net2401),
    .Y(_02335_));
 INVx1_ASAP7_75t_R _05844_ (.A(_00213_),
    .Y(_02336_));
 AO32x1_ASAP7_75t_SL _05845_ (.A1(net1901),
    .A2(_01422_),
    .A3(net376),
    .B1(_02336_),
    .B2(net1929),
    .Y(_02337_));
 AO32x1_ASAP7_75t_SL _05846_ (.A1(_02337_),
    .A2(net521),
    .A3(net521),
    .B1(net1163),
    .B2(net2401),
    .Y(_02338_));
 INVx1_ASAP7_75t_R _05847_ (.A(_00214_),
    .Y(_02339_));
 AO32x1_ASAP7_75t_SL _05848_ (.A1(net1901),
    .A2(_01423_),
    .A3(net376),
    .B1(_02339_),
    .B2(net1929),
    .Y(_02340_));
 AO32x1_ASAP7_75t_SL _05849_ (.A1(_02340_),
    .A2(net521),
    .A3(net521),
    .B1(net1164),
    .B2(net2401),
    .Y(_02341_));
 INVx1_ASAP7_75t_R _05850_ (.A(_00215_),
    .Y(_02342_));
 AO32x1_ASAP7_75t_SL _05851_ (.A1(net1901),
    .A2(_01424_),
    .A3(net376),
    .B1(_02342_),
    .B2(net1929),
    .Y(_02343_));
 AO32x1_ASAP7_75t_SL _05852_ (.A1(_02343_),
    .A2(net522),
    .A3(net521),
    .B1(net1165),
    .B2(net2401),
    .Y(_02344_));
 INVx1_ASAP7_75t_R _05853_ (.A(_00216_),
    .Y(_02345_));
 AO32x1_ASAP7_75t_SL _05854_ (.A1(net1901),
    .A2(_01425_),
    .A3(net376),
    .B1(_02345_),
    .B2(net1929),
    .Y(_02346_));
 AO32x1_ASAP7_75t_SL _05855_ (.A1(_02346_),
    .A2(net521),
    .A3(net521),
    .B1(net1166),
    .B2(net2401),
    .Y(_02347_));
 INVx1_ASAP7_75t_R _05856_ (.A(_00217_),
    .Y(_02348_));
 AO32x1_ASAP7_75t_R _05857_ (.A1(net336),
    .A2(_01426_),
    .A3(net374),
    .B1(_02348_),
    .B2(net1930),
    .Y(_02349_));
 AO32x1_ASAP7_75t_SL _05858_ (.A1(_02349_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1053),
    .B2(net2400),
    .Y(_02350_));
 INVx1_ASAP7_75t_R _05859_ (.A(_00218_),
    .Y(_02351_));
 AO32x1_ASAP7_75t_R _05860_ (.A1(net336),
    .A2(_01427_),
    .A3(net374),
    .B1(_02351_),
    .B2(net1930),
    .Y(_02352_));
 AO32x1_ASAP7_75t_SL _05861_ (.A1(_02352_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1054),
    .B2(net2400),
    .Y(_02353_));
 INVx1_ASAP7_75t_R _05862_ (.A(_00219_),
    .Y(_02354_));
 AO32x1_ASAP7_75t_R _05863_ (.A1(net1901),
    .A2(_01428_),
    .A3(net374),
    .B1(_02354_),
    .B2(net1930),
    .Y(_02355_));
 AO32x1_ASAP7_75t_SL _05864_ (.A1(_02355_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1055),
    .B2(net2400),
    .Y(_02356_));
 INVx1_ASAP7_75t_R _05865_ (.A(_00220_),
    .Y(_02357_));
 AO32x1_ASAP7_75t_R _05866_ (.A1(net336),
    .A2(_01429_),
    .A3(net374),
    .B1(_02357_),
    .B2(net1930),
    .Y(_02358_));
 AO32x1_ASAP7_75t_SL _05867_ (.A1(_02358_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1056),
    .B2(net2400),
    .Y(_02359_));
 INVx1_ASAP7_75t_R _05868_ (.A(_00221_),
    .Y(_02360_));
 AO32x1_ASAP7_75t_R _05869_ (.A1(net336),
    .A2(_01430_),
    .A3(net441),
    .B1(_02360_),
    .B2(net1930),
    .Y(_02361_));
 AO32x1_ASAP7_75t_L _05870_ (.A1(_02361_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1057),
    .B2(net2400),
    .Y(_02362_));
 INVx1_ASAP7_75t_R _05871_ (.A(_00222_),
    .Y(_02363_));
 AO32x1_ASAP7_75t_SL _05872_ (.A1(net336),
    .A2(_01431_),
    .A3(net1915),
    .B1(_02363_),
    .B2(net1930),
    .Y(_02364_));
 AO32x1_ASAP7_75t_L _05873_ (.A1(_02364_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1058),
    .B2(net2400),
    .Y(_02365_));
 INVx1_ASAP7_75t_R _05874_ (.A(_00223_),
    .Y(_02366_));
 AO32x1_ASAP7_75t_SL _05875_ (.A1(net336),
    .A2(_01432_),
    .A3(net1915),
    .B1(_02366_),
    .B2(net1930),
    .Y(_02367_));
 AO32x1_ASAP7_75t_L _05876_ (.A1(_02367_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1059),
    .B2(net2400),
    .Y(_02368_));
 INVx1_ASAP7_75t_R _05877_ (.A(_00224_),
    .Y(_02369_));
 AO32x1_ASAP7_75t_R _05878_ (.A1(net336),
    .A2(_01433_),
    .A3(net374),
    .B1(_02369_),
    .B2(net1930),
    .Y(_02370_));
 AO32x1_ASAP7_75t_L _05879_ (.A1(_02370_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1060),
    .B2(net2400),
    .Y(_02371_));
 INVx1_ASAP7_75t_R _05880_ (.A(_00225_),
    .Y(_02372_));
 AO32x1_ASAP7_75t_L _05881_ (.A1(net336),
    .A2(_01434_),
    .A3(net444),
    .B1(_02372_),
    .B2(net1930),
    .Y(_02373_));
 AO32x1_ASAP7_75t_L _05882_ (.A1(_02373_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1061),
    .B2(net2400),
    .Y(_02374_));
 INVx1_ASAP7_75t_R _05883_ (.A(_00226_),
    .Y(_02375_));
 AO32x1_ASAP7_75t_R _05884_ (.A1(net336),
    .A2(_01435_),
    .A3(net374),
    .B1(_02375_),
    .B2(net1930),
    .Y(_02376_));
 AO32x1_ASAP7_75t_L _05885_ (.A1(_02376_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1062),
    .B2(net2400),
    .Y(_02377_));
 INVx1_ASAP7_75t_R _05886_ (.A(_00227_),
    .Y(_02378_));
 AO32x1_ASAP7_75t_R _05887_ (.A1(net336),
    .A2(_01436_),
    .A3(net374),
    .B1(_02378_),
    .B2(net1930),
    .Y(_02379_));
 AO32x1_ASAP7_75t_L _05888_ (.A1(_02379_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1064),
    .B2(net2400),
    .Y(_02380_));
 INVx1_ASAP7_75t_R _05889_ (.A(_00228_),
    .Y(_02381_));
 AO32x1_ASAP7_75t_R _05890_ (.A1(net336),
    .A2(_01437_),
    .A3(net374),
    .B1(_02381_),
    .B2(net1930),
    .Y(_02382_));
 AO32x1_ASAP7_75t_L _05891_ (.A1(_02382_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1065),
    .B2(net2400),
    .Y(_02383_));
 INVx1_ASAP7_75t_R _05892_ (.A(_00229_),
    .Y(_02384_));
 AO32x1_ASAP7_75t_R _05893_ (.A1(net336),
    .A2(_01438_),
    .A3(net444),
    .B1(_02384_),
    .B2(net1930),
    .Y(_02385_));
 AO32x1_ASAP7_75t_L _05894_ (.A1(_02385_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1066),
    .B2(net2400),
    .Y(_02386_));
 INVx1_ASAP7_75t_R _05895_ (.A(_00230_),
    .Y(_02387_));
 AO32x1_ASAP7_75t_R _05896_ (.A1(net1901),
    .A2(_01439_),
    .A3(net374),
    .B1(_02387_),
    .B2(net1930),
    .Y(_02388_));
 AO32x1_ASAP7_75t_SL _05897_ (.A1(_02388_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1067),
    .B2(net2400),
    .Y(_02389_));
 INVx1_ASAP7_75t_R _05898_ (.A(_00231_),
    .Y(_02390_));
 AO32x1_ASAP7_75t_R _05899_ (.A1(net336),
    .A2(_01440_),
    .A3(net444),
    .B1(_02390_),
    .B2(net1930),
    .Y(_02391_));
 AO32x1_ASAP7_75t_L _05900_ (.A1(_02391_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1068),
    .B2(net2400),
    .Y(_02392_));
 INVx1_ASAP7_75t_R _05901_ (.A(_00232_),
    .Y(_02393_));
 AO32x1_ASAP7_75t_SL _05902_ (.A1(net336),
    .A2(_01441_),
    .A3(net444),
    .B1(_02393_),
    .B2(net1930),
    .Y(_02394_));
 AO32x1_ASAP7_75t_L _05903_ (.A1(_02394_),
    .A2(_02049_),
    .A3(_02049_),
    .B1(net1069),
    .B2(net2400),
    .Y(_02395_));
 NOR2x1_ASAP7_75t_R _05904_ (.A(_01294_),
    .B(net2398),
    .Y(_02396_));
 OR2x4_ASAP7_75t_R _05905_ (.A(_02396_),
    .B(net371),
    .Y(_02397_));
 AO32x1_ASAP7_75t_R _05907_ (.A1(net602),
    .A2(_01326_),
    .A3(net415),
    .B1(_02042_),
    .B2(net480),
    .Y(_02399_));
 AO32x1_ASAP7_75t_R _05908_ (.A1(net602),
    .A2(_01327_),
    .A3(net415),
    .B1(_02051_),
    .B2(net480),
    .Y(_02400_));
 AO32x1_ASAP7_75t_R _05909_ (.A1(net602),
    .A2(_01328_),
    .A3(net415),
    .B1(_02054_),
    .B2(net480),
    .Y(_02401_));
 AO32x1_ASAP7_75t_R _05910_ (.A1(net602),
    .A2(_01329_),
    .A3(net1915),
    .B1(_02057_),
    .B2(net480),
    .Y(_02402_));
 AO32x1_ASAP7_75t_R _05911_ (.A1(net602),
    .A2(_01330_),
    .A3(net1915),
    .B1(_02060_),
    .B2(net480),
    .Y(_02403_));
 AO32x1_ASAP7_75t_R _05912_ (.A1(net602),
    .A2(_01331_),
    .A3(net616),
    .B1(_02063_),
    .B2(net480),
    .Y(_02404_));
 AO32x1_ASAP7_75t_R _05913_ (.A1(net602),
    .A2(_01332_),
    .A3(net415),
    .B1(_02066_),
    .B2(net480),
    .Y(_02405_));
 AO32x1_ASAP7_75t_R _05914_ (.A1(net602),
    .A2(_01333_),
    .A3(net1915),
    .B1(_02069_),
    .B2(net480),
    .Y(_02406_));
 AO32x1_ASAP7_75t_R _05915_ (.A1(_02397_),
    .A2(_01334_),
    .A3(net374),
    .B1(_02072_),
    .B2(net476),
    .Y(_02407_));
 AO32x1_ASAP7_75t_R _05916_ (.A1(net602),
    .A2(_01335_),
    .A3(net374),
    .B1(_02075_),
    .B2(net480),
    .Y(_02408_));
 AO32x1_ASAP7_75t_R _05917_ (.A1(net602),
    .A2(_01336_),
    .A3(net1915),
    .B1(_02078_),
    .B2(net480),
    .Y(_02409_));
 AO32x1_ASAP7_75t_R _05918_ (.A1(net602),
    .A2(_01337_),
    .A3(net1915),
    .B1(_02081_),
    .B2(net480),
    .Y(_02410_));
 AO32x1_ASAP7_75t_R _05919_ (.A1(net602),
    .A2(_01338_),
    .A3(net415),
    .B1(_02084_),
    .B2(net480),
    .Y(_02411_));
 AO32x1_ASAP7_75t_R _05920_ (.A1(net602),
    .A2(_01339_),
    .A3(net415),
    .B1(_02087_),
    .B2(net480),
    .Y(_02412_));
 AO32x1_ASAP7_75t_R _05921_ (.A1(net602),
    .A2(_01340_),
    .A3(net616),
    .B1(_02090_),
    .B2(net480),
    .Y(_02413_));
 AO32x1_ASAP7_75t_R _05922_ (.A1(net602),
    .A2(_01341_),
    .A3(net415),
    .B1(_02093_),
    .B2(net480),
    .Y(_02414_));
 AO32x1_ASAP7_75t_R _05923_ (.A1(_02397_),
    .A2(_01342_),
    .A3(net374),
    .B1(_02096_),
    .B2(net476),
    .Y(_02415_));
 AO32x1_ASAP7_75t_R _05924_ (.A1(net602),
    .A2(_01343_),
    .A3(net616),
    .B1(_02099_),
    .B2(net480),
    .Y(_02416_));
 AO32x1_ASAP7_75t_R _05925_ (.A1(net602),
    .A2(_01344_),
    .A3(net374),
    .B1(_02102_),
    .B2(net480),
    .Y(_02417_));
 AO32x1_ASAP7_75t_R _05926_ (.A1(net602),
    .A2(_01345_),
    .A3(net616),
    .B1(_02105_),
    .B2(net480),
    .Y(_02418_));
 AO32x1_ASAP7_75t_R _05927_ (.A1(net602),
    .A2(_01346_),
    .A3(net441),
    .B1(_02108_),
    .B2(net480),
    .Y(_02419_));
 AO32x1_ASAP7_75t_R _05928_ (.A1(net602),
    .A2(_01347_),
    .A3(net1915),
    .B1(_02111_),
    .B2(net480),
    .Y(_02420_));
 AO32x1_ASAP7_75t_R _05929_ (.A1(net602),
    .A2(_01348_),
    .A3(net441),
    .B1(_02114_),
    .B2(net480),
    .Y(_02421_));
 AO32x1_ASAP7_75t_R _05930_ (.A1(net602),
    .A2(_01349_),
    .A3(net1915),
    .B1(_02117_),
    .B2(net480),
    .Y(_02422_));
 AO32x1_ASAP7_75t_R _05931_ (.A1(_02397_),
    .A2(_01350_),
    .A3(net546),
    .B1(_02120_),
    .B2(net476),
    .Y(_02423_));
 AO32x1_ASAP7_75t_R _05932_ (.A1(net602),
    .A2(_01351_),
    .A3(net1915),
    .B1(_02123_),
    .B2(net480),
    .Y(_02424_));
 AO32x1_ASAP7_75t_R _05933_ (.A1(net602),
    .A2(_01352_),
    .A3(net441),
    .B1(_02126_),
    .B2(net480),
    .Y(_02425_));
 AO32x1_ASAP7_75t_R _05934_ (.A1(net602),
    .A2(_01353_),
    .A3(net441),
    .B1(_02129_),
    .B2(net480),
    .Y(_02426_));
 AO32x1_ASAP7_75t_R _05935_ (.A1(net602),
    .A2(_01354_),
    .A3(net1915),
    .B1(_02132_),
    .B2(net480),
    .Y(_02427_));
 AO32x1_ASAP7_75t_R _05936_ (.A1(net602),
    .A2(_01355_),
    .A3(net1915),
    .B1(_02135_),
    .B2(net480),
    .Y(_02428_));
 AO32x1_ASAP7_75t_R _05937_ (.A1(net602),
    .A2(_01356_),
    .A3(net444),
    .B1(_02138_),
    .B2(net480),
    .Y(_02429_));
 AO32x1_ASAP7_75t_R _05938_ (.A1(net602),
    .A2(_01357_),
    .A3(net1915),
    .B1(_02141_),
    .B2(net480),
    .Y(_02430_));
 AO32x1_ASAP7_75t_R _05939_ (.A1(net602),
    .A2(_01358_),
    .A3(net441),
    .B1(_02144_),
    .B2(net480),
    .Y(_02431_));
 AO32x1_ASAP7_75t_R _05940_ (.A1(net602),
    .A2(_01359_),
    .A3(net1915),
    .B1(_02147_),
    .B2(net480),
    .Y(_02432_));
 AO32x1_ASAP7_75t_R _05941_ (.A1(net602),
    .A2(_01360_),
    .A3(net441),
    .B1(_02150_),
    .B2(net480),
    .Y(_02433_));
 AO32x1_ASAP7_75t_R _05942_ (.A1(_02397_),
    .A2(_01361_),
    .A3(net374),
    .B1(_02153_),
    .B2(net476),
    .Y(_02434_));
 AO32x1_ASAP7_75t_R _05943_ (.A1(net602),
    .A2(_01362_),
    .A3(net1915),
    .B1(_02156_),
    .B2(net480),
    .Y(_02435_));
 AO32x1_ASAP7_75t_R _05944_ (.A1(net602),
    .A2(_01363_),
    .A3(net441),
    .B1(_02159_),
    .B2(net480),
    .Y(_02436_));
 AO32x1_ASAP7_75t_R _05945_ (.A1(net602),
    .A2(_01364_),
    .A3(net1915),
    .B1(_02162_),
    .B2(net480),
    .Y(_02437_));
 AO32x1_ASAP7_75t_R _05946_ (.A1(_02397_),
    .A2(_01365_),
    .A3(net374),
    .B1(_02165_),
    .B2(net476),
    .Y(_02438_));
 AO32x1_ASAP7_75t_R _05947_ (.A1(net602),
    .A2(_01366_),
    .A3(net441),
    .B1(_02168_),
    .B2(net480),
    .Y(_02439_));
 AO32x1_ASAP7_75t_R _05948_ (.A1(net602),
    .A2(_01367_),
    .A3(net441),
    .B1(_02171_),
    .B2(net480),
    .Y(_02440_));
 AO32x1_ASAP7_75t_R _05949_ (.A1(net479),
    .A2(_01368_),
    .A3(net599),
    .B1(_02174_),
    .B2(net478),
    .Y(_02441_));
 AO32x1_ASAP7_75t_R _05950_ (.A1(_02397_),
    .A2(_01369_),
    .A3(net546),
    .B1(_02177_),
    .B2(net476),
    .Y(_02442_));
 AO32x1_ASAP7_75t_R _05951_ (.A1(net479),
    .A2(_01370_),
    .A3(net599),
    .B1(_02180_),
    .B2(net478),
    .Y(_02443_));
 AO32x1_ASAP7_75t_R _05952_ (.A1(net479),
    .A2(_01371_),
    .A3(net599),
    .B1(_02183_),
    .B2(net478),
    .Y(_02444_));
 AO32x1_ASAP7_75t_R _05953_ (.A1(_02397_),
    .A2(_01372_),
    .A3(net546),
    .B1(_02186_),
    .B2(net476),
    .Y(_02445_));
 AO32x1_ASAP7_75t_R _05954_ (.A1(net479),
    .A2(_01373_),
    .A3(net599),
    .B1(_02189_),
    .B2(net478),
    .Y(_02446_));
 AO32x1_ASAP7_75t_R _05955_ (.A1(net479),
    .A2(_01374_),
    .A3(net599),
    .B1(_02192_),
    .B2(net478),
    .Y(_02447_));
 AO32x1_ASAP7_75t_R _05956_ (.A1(net602),
    .A2(_01375_),
    .A3(net441),
    .B1(_02195_),
    .B2(net480),
    .Y(_02448_));
 AO32x1_ASAP7_75t_R _05957_ (.A1(net479),
    .A2(_01376_),
    .A3(net599),
    .B1(_02198_),
    .B2(net478),
    .Y(_02449_));
 AO32x1_ASAP7_75t_R _05958_ (.A1(net602),
    .A2(_01377_),
    .A3(net441),
    .B1(_02201_),
    .B2(net480),
    .Y(_02450_));
 AO32x1_ASAP7_75t_R _05959_ (.A1(net479),
    .A2(_01378_),
    .A3(net377),
    .B1(_02204_),
    .B2(net478),
    .Y(_02451_));
 AO32x1_ASAP7_75t_R _05960_ (.A1(net479),
    .A2(_01379_),
    .A3(net377),
    .B1(_02207_),
    .B2(net478),
    .Y(_02452_));
 AO32x1_ASAP7_75t_R _05961_ (.A1(net602),
    .A2(_01380_),
    .A3(net1915),
    .B1(_02210_),
    .B2(net480),
    .Y(_02453_));
 AO32x1_ASAP7_75t_R _05962_ (.A1(net479),
    .A2(_01381_),
    .A3(net377),
    .B1(_02213_),
    .B2(net478),
    .Y(_02454_));
 AO32x1_ASAP7_75t_R _05963_ (.A1(net479),
    .A2(_01382_),
    .A3(net373),
    .B1(_02216_),
    .B2(net478),
    .Y(_02455_));
 AO32x1_ASAP7_75t_R _05964_ (.A1(net479),
    .A2(_01383_),
    .A3(net376),
    .B1(_02219_),
    .B2(net478),
    .Y(_02456_));
 AO32x1_ASAP7_75t_R _05965_ (.A1(_02397_),
    .A2(_01384_),
    .A3(net374),
    .B1(_02222_),
    .B2(net476),
    .Y(_02457_));
 AO32x1_ASAP7_75t_R _05966_ (.A1(net479),
    .A2(_01385_),
    .A3(net599),
    .B1(_02225_),
    .B2(net478),
    .Y(_02458_));
 AO32x1_ASAP7_75t_R _05967_ (.A1(net479),
    .A2(_01386_),
    .A3(net373),
    .B1(_02228_),
    .B2(net478),
    .Y(_02459_));
 AO32x1_ASAP7_75t_R _05968_ (.A1(_02397_),
    .A2(_01387_),
    .A3(net374),
    .B1(_02231_),
    .B2(net476),
    .Y(_02460_));
 AO32x1_ASAP7_75t_R _05969_ (.A1(net479),
    .A2(_01388_),
    .A3(net599),
    .B1(_02234_),
    .B2(net478),
    .Y(_02461_));
 AO32x1_ASAP7_75t_R _05970_ (.A1(_02397_),
    .A2(_01389_),
    .A3(net373),
    .B1(_02237_),
    .B2(net476),
    .Y(_02462_));
 AO32x1_ASAP7_75t_R _05971_ (.A1(net479),
    .A2(_01390_),
    .A3(net374),
    .B1(_02240_),
    .B2(net478),
    .Y(_02463_));
 AO32x1_ASAP7_75t_R _05972_ (.A1(net479),
    .A2(_01391_),
    .A3(net599),
    .B1(_02243_),
    .B2(net478),
    .Y(_02464_));
 AO32x1_ASAP7_75t_R _05973_ (.A1(net479),
    .A2(_01392_),
    .A3(net599),
    .B1(_02246_),
    .B2(net478),
    .Y(_02465_));
 AO32x1_ASAP7_75t_R _05974_ (.A1(_02397_),
    .A2(_01393_),
    .A3(net374),
    .B1(_02249_),
    .B2(net476),
    .Y(_02466_));
 AO32x1_ASAP7_75t_R _05975_ (.A1(_02397_),
    .A2(_01394_),
    .A3(net374),
    .B1(_02252_),
    .B2(net476),
    .Y(_02467_));
 AO32x1_ASAP7_75t_R _05976_ (.A1(_02397_),
    .A2(_01395_),
    .A3(net374),
    .B1(_02255_),
    .B2(net476),
    .Y(_02468_));
 AO32x1_ASAP7_75t_R _05977_ (.A1(_02397_),
    .A2(_01396_),
    .A3(net374),
    .B1(_02258_),
    .B2(net476),
    .Y(_02469_));
 AO32x1_ASAP7_75t_R _05978_ (.A1(net479),
    .A2(_01397_),
    .A3(net599),
    .B1(_02261_),
    .B2(net478),
    .Y(_02470_));
 AO32x1_ASAP7_75t_R _05979_ (.A1(net479),
    .A2(_01398_),
    .A3(net376),
    .B1(_02264_),
    .B2(net478),
    .Y(_02471_));
 AO32x1_ASAP7_75t_R _05980_ (.A1(net479),
    .A2(_01399_),
    .A3(net376),
    .B1(_02267_),
    .B2(net478),
    .Y(_02472_));
 AO32x1_ASAP7_75t_R _05981_ (.A1(net479),
    .A2(_01400_),
    .A3(net376),
    .B1(_02270_),
    .B2(net478),
    .Y(_02473_));
 AO32x1_ASAP7_75t_R _05982_ (.A1(net479),
    .A2(_01401_),
    .A3(net376),
    .B1(_02273_),
    .B2(net478),
    .Y(_02474_));
 AO32x1_ASAP7_75t_R _05983_ (.A1(net479),
    .A2(_01402_),
    .A3(net376),
    .B1(_02276_),
    .B2(net478),
    .Y(_02475_));
 AO32x1_ASAP7_75t_R _05984_ (.A1(net479),
    .A2(_01403_),
    .A3(net376),
    .B1(_02279_),
    .B2(net478),
    .Y(_02476_));
 AO32x1_ASAP7_75t_R _05985_ (.A1(net479),
    .A2(_01404_),
    .A3(net376),
    .B1(_02282_),
    .B2(net478),
    .Y(_02477_));
 AO32x1_ASAP7_75t_R _05986_ (.A1(net479),
    .A2(_01405_),
    .A3(net376),
    .B1(_02285_),
    .B2(net478),
    .Y(_02478_));
 AO32x1_ASAP7_75t_R _05987_ (.A1(net479),
    .A2(_01406_),
    .A3(net376),
    .B1(_02288_),
    .B2(net478),
    .Y(_02479_));
 AO32x1_ASAP7_75t_R _05988_ (.A1(net479),
    .A2(_01407_),
    .A3(net376),
    .B1(_02291_),
    .B2(net478),
    .Y(_02480_));
 AO32x1_ASAP7_75t_R _05989_ (.A1(net479),
    .A2(_01408_),
    .A3(net376),
    .B1(_02294_),
    .B2(net478),
    .Y(_02481_));
 AO32x1_ASAP7_75t_R _05990_ (.A1(net479),
    .A2(_01409_),
    .A3(net376),
    .B1(_02297_),
    .B2(net478),
    .Y(_02482_));
 AO32x1_ASAP7_75t_R _05991_ (.A1(net479),
    .A2(_01410_),
    .A3(net376),
    .B1(_02300_),
    .B2(net478),
    .Y(_02483_));
 AO32x1_ASAP7_75t_R _05992_ (.A1(net479),
    .A2(_01411_),
    .A3(net376),
    .B1(_02303_),
    .B2(net478),
    .Y(_02484_));
 AO32x1_ASAP7_75t_R _05993_ (.A1(net479),
    .A2(_01412_),
    .A3(net376),
    .B1(_02306_),
    .B2(net478),
    .Y(_02485_));
 AO32x1_ASAP7_75t_R _05994_ (.A1(net479),
    .A2(_01413_),
    .A3(net376),
    .B1(_02309_),
    .B2(net478),
    .Y(_02486_));
 AO32x1_ASAP7_75t_R _05995_ (.A1(net479),
    .A2(_01414_),
    .A3(net376),
    .B1(_02312_),
    .B2(net478),
    .Y(_02487_));
 AO32x1_ASAP7_75t_R _05996_ (.A1(net479),
    .A2(_01415_),
    .A3(net376),
    .B1(_02315_),
    .B2(net478),
    .Y(_02488_));
 AO32x1_ASAP7_75t_R _05997_ (.A1(net479),
    .A2(_01416_),
    .A3(net376),
    .B1(_02318_),
    .B2(net478),
    .Y(_02489_));
 AO32x1_ASAP7_75t_R _05998_ (.A1(net479),
    .A2(_01417_),
    .A3(net599),
    .B1(_02321_),
    .B2(net478),
    .Y(_02490_));
 AO32x1_ASAP7_75t_R _05999_ (.A1(net479),
    .A2(_01418_),
    .A3(net376),
    .B1(_02324_),
    .B2(net478),
    .Y(_02491_));
 AO32x1_ASAP7_75t_R _06000_ (.A1(net479),
    .A2(_01419_),
    .A3(net376),
    .B1(_02327_),
    .B2(net478),
    .Y(_02492_));
 AO32x1_ASAP7_75t_R _06001_ (.A1(net479),
    .A2(_01420_),
    .A3(net376),
    .B1(_02330_),
    .B2(net478),
    .Y(_02493_));
 AO32x1_ASAP7_75t_R _06002_ (.A1(net479),
    .A2(_01421_),
    .A3(net376),
    .B1(_02333_),
    .B2(net478),
    .Y(_02494_));
 AO32x1_ASAP7_75t_R _06003_ (.A1(net479),
    .A2(_01422_),
    .A3(net376),
    .B1(_02336_),
    .B2(net478),
    .Y(_02495_));
 AO32x1_ASAP7_75t_R _06004_ (.A1(net479),
    .A2(_01423_),
    .A3(net376),
    .B1(_02339_),
    .B2(net478),
    .Y(_02496_));
 AO32x1_ASAP7_75t_R _06005_ (.A1(net479),
    .A2(_01424_),
    .A3(net376),
    .B1(_02342_),
    .B2(net478),
    .Y(_02497_));
 AO32x1_ASAP7_75t_R _06006_ (.A1(net479),
    .A2(_01425_),
    .A3(net376),
    .B1(_02345_),
    .B2(net478),
    .Y(_02498_));
 AO32x1_ASAP7_75t_R _06007_ (.A1(_02397_),
    .A2(_01426_),
    .A3(net373),
    .B1(_02348_),
    .B2(net476),
    .Y(_02499_));
 AO32x1_ASAP7_75t_R _06008_ (.A1(_02397_),
    .A2(_01427_),
    .A3(net373),
    .B1(_02351_),
    .B2(net476),
    .Y(_02500_));
 AO32x1_ASAP7_75t_R _06009_ (.A1(_02397_),
    .A2(_01428_),
    .A3(net373),
    .B1(_02354_),
    .B2(net476),
    .Y(_02501_));
 AO32x1_ASAP7_75t_R _06010_ (.A1(_02397_),
    .A2(_01429_),
    .A3(net374),
    .B1(_02357_),
    .B2(net476),
    .Y(_02502_));
 AO32x1_ASAP7_75t_R _06011_ (.A1(net602),
    .A2(_01430_),
    .A3(net441),
    .B1(_02360_),
    .B2(net480),
    .Y(_02503_));
 AO32x1_ASAP7_75t_R _06012_ (.A1(net602),
    .A2(_01431_),
    .A3(net1915),
    .B1(_02363_),
    .B2(net480),
    .Y(_02504_));
 AO32x1_ASAP7_75t_R _06013_ (.A1(net602),
    .A2(_01432_),
    .A3(net1915),
    .B1(_02366_),
    .B2(net480),
    .Y(_02505_));
 AO32x1_ASAP7_75t_R _06014_ (.A1(_02397_),
    .A2(_01433_),
    .A3(net374),
    .B1(_02369_),
    .B2(net476),
    .Y(_02506_));
 AO32x1_ASAP7_75t_R _06015_ (.A1(net602),
    .A2(_01434_),
    .A3(net441),
    .B1(_02372_),
    .B2(net480),
    .Y(_02507_));
 AO32x1_ASAP7_75t_R _06016_ (.A1(_02397_),
    .A2(_01435_),
    .A3(net374),
    .B1(_02375_),
    .B2(net476),
    .Y(_02508_));
 AO32x1_ASAP7_75t_R _06017_ (.A1(_02397_),
    .A2(_01436_),
    .A3(net374),
    .B1(_02378_),
    .B2(net476),
    .Y(_02509_));
 AO32x1_ASAP7_75t_R _06018_ (.A1(_02397_),
    .A2(_01437_),
    .A3(net441),
    .B1(_02381_),
    .B2(net476),
    .Y(_02510_));
 AO32x1_ASAP7_75t_R _06019_ (.A1(net602),
    .A2(_01438_),
    .A3(net441),
    .B1(_02384_),
    .B2(net480),
    .Y(_02511_));
 AO32x1_ASAP7_75t_R _06020_ (.A1(_02397_),
    .A2(_01439_),
    .A3(net374),
    .B1(_02387_),
    .B2(net476),
    .Y(_02512_));
 AO32x1_ASAP7_75t_R _06021_ (.A1(_02397_),
    .A2(_01440_),
    .A3(net441),
    .B1(_02390_),
    .B2(net476),
    .Y(_02513_));
 AO32x1_ASAP7_75t_R _06022_ (.A1(net602),
    .A2(_01441_),
    .A3(net441),
    .B1(_02393_),
    .B2(net480),
    .Y(_02514_));
 INVx1_ASAP7_75t_R _06023_ (.A(_02022_),
    .Y(_02515_));
 AO32x1_ASAP7_75t_R _06024_ (.A1(net604),
    .A2(net614),
    .A3(_00233_),
    .B1(_01855_),
    .B2(_02022_),
    .Y(_02516_));
 AO332x1_ASAP7_75t_R _06025_ (.A1(net271),
    .A2(_02022_),
    .A3(_02022_),
    .B1(_01856_),
    .B2(_01855_),
    .B3(net604),
    .C1(net271),
    .C2(net269),
    .Y(_02517_));
 AND2x2_ASAP7_75t_R _06026_ (.A(net614),
    .B(_02517_),
    .Y(_02518_));
 AND2x2_ASAP7_75t_R _06027_ (.A(_01855_),
    .B(net271),
    .Y(_02519_));
 AND2x2_ASAP7_75t_R _06028_ (.A(_01857_),
    .B(_02519_),
    .Y(_02520_));
 INVx1_ASAP7_75t_R _06029_ (.A(_02520_),
    .Y(_02521_));
 OA211x2_ASAP7_75t_R _06030_ (.A1(_02519_),
    .A2(_01857_),
    .B(net614),
    .C(_02521_),
    .Y(_02522_));
 AO32x1_ASAP7_75t_R _06031_ (.A1(_02522_),
    .A2(net604),
    .A3(net604),
    .B1(_01857_),
    .B2(_02022_),
    .Y(_02523_));
 AND2x2_ASAP7_75t_R _06032_ (.A(_01858_),
    .B(_02520_),
    .Y(_02524_));
 INVx1_ASAP7_75t_R _06033_ (.A(_02524_),
    .Y(_02525_));
 OA211x2_ASAP7_75t_R _06034_ (.A1(_02520_),
    .A2(_01858_),
    .B(_02525_),
    .C(net614),
    .Y(_02526_));
 AO32x1_ASAP7_75t_R _06035_ (.A1(_02526_),
    .A2(net604),
    .A3(net604),
    .B1(_01858_),
    .B2(_02022_),
    .Y(_02527_));
 OR2x2_ASAP7_75t_R _06036_ (.A(_02525_),
    .B(_00237_),
    .Y(_02528_));
 OA211x2_ASAP7_75t_R _06037_ (.A1(_02524_),
    .A2(_01859_),
    .B(_02528_),
    .C(net614),
    .Y(_02529_));
 AO32x1_ASAP7_75t_R _06038_ (.A1(_02529_),
    .A2(net604),
    .A3(net604),
    .B1(_01859_),
    .B2(_02022_),
    .Y(_02530_));
 XOR2x2_ASAP7_75t_R _06039_ (.A(_02528_),
    .B(_00238_),
    .Y(_02531_));
 AO32x1_ASAP7_75t_R _06040_ (.A1(_02531_),
    .A2(net614),
    .A3(_01839_),
    .B1(net274),
    .B2(_02022_),
    .Y(_02532_));
 AND2x2_ASAP7_75t_R _06041_ (.A(_00366_),
    .B(_00365_),
    .Y(_02533_));
 INVx1_ASAP7_75t_R _06042_ (.A(_01297_),
    .Y(_02534_));
 AO21x1_ASAP7_75t_R _06043_ (.A1(_02533_),
    .A2(_02534_),
    .B(_01301_),
    .Y(_02535_));
 INVx1_ASAP7_75t_R _06044_ (.A(_00365_),
    .Y(_02536_));
 INVx1_ASAP7_75t_R _06045_ (.A(_00366_),
    .Y(_02537_));
 AND2x2_ASAP7_75t_R _06046_ (.A(_02536_),
    .B(_02537_),
    .Y(_02538_));
 INVx1_ASAP7_75t_R _06047_ (.A(_01300_),
    .Y(_02539_));
 OA33x2_ASAP7_75t_L _06048_ (.A1(_02536_),
    .A2(_01299_),
    .A3(_00366_),
    .B1(net1892),
    .B2(_02537_),
    .B3(_00365_),
    .Y(_02540_));
 INVx1_ASAP7_75t_R _06049_ (.A(_02540_),
    .Y(_02541_));
 AO221x1_ASAP7_75t_L _06050_ (.A1(_02535_),
    .A2(_02535_),
    .B1(_02538_),
    .B2(_02539_),
    .C(_02541_),
    .Y(_02542_));
 OR2x2_ASAP7_75t_L _06051_ (.A(_02542_),
    .B(_01302_),
    .Y(_02543_));
 AND2x2_ASAP7_75t_SL _06052_ (.A(_02021_),
    .B(_02543_),
    .Y(_02544_));
 AND2x2_ASAP7_75t_R _06053_ (.A(net1932),
    .B(net623),
    .Y(_02545_));
 AND2x2_ASAP7_75t_R _06054_ (.A(net1932),
    .B(net638),
    .Y(_02546_));
 AND2x2_ASAP7_75t_R _06055_ (.A(net1932),
    .B(net649),
    .Y(_02547_));
 AND2x2_ASAP7_75t_R _06056_ (.A(net1932),
    .B(net660),
    .Y(_02548_));
 AND2x2_ASAP7_75t_R _06057_ (.A(net1932),
    .B(net671),
    .Y(_02549_));
 AND2x2_ASAP7_75t_R _06058_ (.A(net361),
    .B(net682),
    .Y(_02550_));
 AND2x2_ASAP7_75t_R _06059_ (.A(net361),
    .B(net693),
    .Y(_02551_));
 AND2x2_ASAP7_75t_R _06060_ (.A(net361),
    .B(net701),
    .Y(_02552_));
 AND2x2_ASAP7_75t_R _06061_ (.A(net361),
    .B(net702),
    .Y(_02553_));
 AND2x2_ASAP7_75t_R _06062_ (.A(net361),
    .B(net703),
    .Y(_02554_));
 AND2x2_ASAP7_75t_R _06063_ (.A(net1931),
    .B(net625),
    .Y(_02555_));
 AND2x2_ASAP7_75t_R _06064_ (.A(net1931),
    .B(net2285),
    .Y(_02556_));
 AND2x2_ASAP7_75t_R _06065_ (.A(net361),
    .B(net630),
    .Y(_02557_));
 AND2x2_ASAP7_75t_R _06066_ (.A(net361),
    .B(net631),
    .Y(_02558_));
 AND2x2_ASAP7_75t_R _06067_ (.A(net1931),
    .B(net632),
    .Y(_02559_));
 AND2x2_ASAP7_75t_R _06068_ (.A(net361),
    .B(net633),
    .Y(_02560_));
 AND2x2_ASAP7_75t_R _06069_ (.A(net1931),
    .B(net634),
    .Y(_02561_));
 AND2x2_ASAP7_75t_R _06070_ (.A(net361),
    .B(net635),
    .Y(_02562_));
 AND2x2_ASAP7_75t_R _06071_ (.A(net1931),
    .B(net636),
    .Y(_02563_));
 AND2x2_ASAP7_75t_R _06072_ (.A(net1931),
    .B(net637),
    .Y(_02564_));
 AND2x2_ASAP7_75t_R _06073_ (.A(net361),
    .B(net639),
    .Y(_02565_));
 AND2x2_ASAP7_75t_R _06074_ (.A(net1931),
    .B(net640),
    .Y(_02566_));
 AND2x2_ASAP7_75t_R _06075_ (.A(net361),
    .B(net641),
    .Y(_02567_));
 AND2x2_ASAP7_75t_R _06076_ (.A(net361),
    .B(net642),
    .Y(_02568_));
 AND2x2_ASAP7_75t_R _06077_ (.A(net1931),
    .B(net643),
    .Y(_02569_));
 AND2x2_ASAP7_75t_R _06078_ (.A(net1931),
    .B(net644),
    .Y(_02570_));
 AND2x2_ASAP7_75t_R _06079_ (.A(net1931),
    .B(net645),
    .Y(_02571_));
 AND2x2_ASAP7_75t_R _06080_ (.A(net1931),
    .B(net646),
    .Y(_02572_));
 AND2x2_ASAP7_75t_R _06081_ (.A(net1931),
    .B(net647),
    .Y(_02573_));
 AND2x2_ASAP7_75t_R _06082_ (.A(net1931),
    .B(net648),
    .Y(_02574_));
 AND2x2_ASAP7_75t_R _06083_ (.A(net1931),
    .B(net650),
    .Y(_02575_));
 AND2x2_ASAP7_75t_R _06084_ (.A(net1931),
    .B(net651),
    .Y(_02576_));
 AND2x2_ASAP7_75t_R _06085_ (.A(net1931),
    .B(net652),
    .Y(_02577_));
 AND2x2_ASAP7_75t_R _06086_ (.A(net1931),
    .B(net653),
    .Y(_02578_));
 AND2x2_ASAP7_75t_R _06087_ (.A(net1931),
    .B(net654),
    .Y(_02579_));
 AND2x2_ASAP7_75t_R _06088_ (.A(net1931),
    .B(net655),
    .Y(_02580_));
 AND2x2_ASAP7_75t_R _06089_ (.A(net1931),
    .B(net656),
    .Y(_02581_));
 AND2x2_ASAP7_75t_R _06090_ (.A(net1931),
    .B(net657),
    .Y(_02582_));
 AND2x2_ASAP7_75t_R _06091_ (.A(net1931),
    .B(net658),
    .Y(_02583_));
 AND2x2_ASAP7_75t_R _06092_ (.A(net1931),
    .B(net659),
    .Y(_02584_));
 AND2x2_ASAP7_75t_R _06093_ (.A(net1931),
    .B(net661),
    .Y(_02585_));
 AND2x2_ASAP7_75t_R _06094_ (.A(net1931),
    .B(net662),
    .Y(_02586_));
 AND2x2_ASAP7_75t_R _06095_ (.A(net1931),
    .B(net663),
    .Y(_02587_));
 AND2x2_ASAP7_75t_R _06096_ (.A(net1931),
    .B(net664),
    .Y(_02588_));
 AND2x2_ASAP7_75t_R _06097_ (.A(net1931),
    .B(net2287),
    .Y(_02589_));
 AND2x2_ASAP7_75t_R _06098_ (.A(net1931),
    .B(net666),
    .Y(_02590_));
 AND2x2_ASAP7_75t_R _06099_ (.A(net1931),
    .B(net667),
    .Y(_02591_));
 AND2x2_ASAP7_75t_R _06100_ (.A(net1931),
    .B(net668),
    .Y(_02592_));
 AND2x2_ASAP7_75t_R _06101_ (.A(net1931),
    .B(net669),
    .Y(_02593_));
 AND2x2_ASAP7_75t_R _06102_ (.A(net1931),
    .B(net670),
    .Y(_02594_));
 AND2x2_ASAP7_75t_R _06103_ (.A(net1931),
    .B(net672),
    .Y(_02595_));
 AND2x2_ASAP7_75t_R _06104_ (.A(net1931),
    .B(net673),
    .Y(_02596_));
 AND2x2_ASAP7_75t_R _06105_ (.A(net1931),
    .B(net674),
    .Y(_02597_));
 AND2x2_ASAP7_75t_R _06106_ (.A(net1931),
    .B(net675),
    .Y(_02598_));
 AND2x2_ASAP7_75t_R _06107_ (.A(net1931),
    .B(net676),
    .Y(_02599_));
 AND2x2_ASAP7_75t_R _06108_ (.A(net1931),
    .B(net677),
    .Y(_02600_));
 AND2x2_ASAP7_75t_R _06109_ (.A(net1931),
    .B(net678),
    .Y(_02601_));
 AND2x2_ASAP7_75t_R _06110_ (.A(net1931),
    .B(net679),
    .Y(_02602_));
 AND2x2_ASAP7_75t_R _06111_ (.A(net1931),
    .B(net680),
    .Y(_02603_));
 AND2x2_ASAP7_75t_R _06112_ (.A(net1931),
    .B(net681),
    .Y(_02604_));
 AND2x2_ASAP7_75t_R _06113_ (.A(net1931),
    .B(net683),
    .Y(_02605_));
 AND2x2_ASAP7_75t_R _06114_ (.A(net1931),
    .B(net684),
    .Y(_02606_));
 AND2x2_ASAP7_75t_R _06115_ (.A(net1931),
    .B(net685),
    .Y(_02607_));
 AND2x2_ASAP7_75t_R _06116_ (.A(net1931),
    .B(net686),
    .Y(_02608_));
 AND2x2_ASAP7_75t_R _06117_ (.A(net361),
    .B(net687),
    .Y(_02609_));
 AND2x2_ASAP7_75t_R _06118_ (.A(net361),
    .B(net688),
    .Y(_02610_));
 AND2x2_ASAP7_75t_R _06119_ (.A(net361),
    .B(net2279),
    .Y(_02611_));
 AND2x2_ASAP7_75t_R _06120_ (.A(net361),
    .B(net690),
    .Y(_02612_));
 AND2x2_ASAP7_75t_R _06121_ (.A(net361),
    .B(net691),
    .Y(_02613_));
 AND2x2_ASAP7_75t_R _06122_ (.A(net361),
    .B(net692),
    .Y(_02614_));
 AND2x2_ASAP7_75t_R _06123_ (.A(net361),
    .B(net2281),
    .Y(_02615_));
 AND2x2_ASAP7_75t_R _06124_ (.A(net361),
    .B(net695),
    .Y(_02616_));
 AND2x2_ASAP7_75t_R _06125_ (.A(net361),
    .B(net2283),
    .Y(_02617_));
 AND2x2_ASAP7_75t_R _06126_ (.A(net1932),
    .B(net697),
    .Y(_02618_));
 AND2x2_ASAP7_75t_R _06127_ (.A(net361),
    .B(net698),
    .Y(_02619_));
 AND2x2_ASAP7_75t_R _06128_ (.A(net1932),
    .B(net699),
    .Y(_02620_));
 AND2x2_ASAP7_75t_R _06129_ (.A(net1932),
    .B(net700),
    .Y(_02621_));
 AND2x2_ASAP7_75t_L _06131_ (.A(net1928),
    .B(net567),
    .Y(_02623_));
 INVx1_ASAP7_75t_R _06132_ (.A(_02623_),
    .Y(_02624_));
 AND2x2_ASAP7_75t_L _06133_ (.A(net1928),
    .B(net1881),
    .Y(_02625_));
 OA211x2_ASAP7_75t_L _06134_ (.A1(_02536_),
    .A2(_02625_),
    .B(net552),
    .C(_02624_),
    .Y(_02626_));
 INVx1_ASAP7_75t_R _06135_ (.A(net1928),
    .Y(_02627_));
 OA21x2_ASAP7_75t_R _06136_ (.A1(net1880),
    .A2(_02627_),
    .B(_02537_),
    .Y(_02628_));
 AO32x1_ASAP7_75t_L _06137_ (.A1(net552),
    .A2(net1880),
    .A3(net1928),
    .B1(net552),
    .B2(_02628_),
    .Y(_02629_));
 INVx1_ASAP7_75t_R _06138_ (.A(_00367_),
    .Y(_02630_));
 OA21x2_ASAP7_75t_R _06139_ (.A1(net112),
    .A2(net353),
    .B(_02630_),
    .Y(_02631_));
 AO32x1_ASAP7_75t_L _06140_ (.A1(net386),
    .A2(net112),
    .A3(net1928),
    .B1(net386),
    .B2(_02631_),
    .Y(_02632_));
 INVx1_ASAP7_75t_R _06141_ (.A(_00368_),
    .Y(_02633_));
 OA21x2_ASAP7_75t_R _06142_ (.A1(net568),
    .A2(net353),
    .B(_02633_),
    .Y(_02634_));
 AO32x1_ASAP7_75t_R _06143_ (.A1(net395),
    .A2(net568),
    .A3(net1928),
    .B1(net395),
    .B2(_02634_),
    .Y(_02635_));
 INVx1_ASAP7_75t_R _06144_ (.A(_00369_),
    .Y(_02636_));
 OA21x2_ASAP7_75t_R _06145_ (.A1(net113),
    .A2(_02627_),
    .B(_02636_),
    .Y(_02637_));
 AO32x1_ASAP7_75t_R _06146_ (.A1(net386),
    .A2(net113),
    .A3(_02543_),
    .B1(net386),
    .B2(_02637_),
    .Y(_02638_));
 INVx1_ASAP7_75t_R _06147_ (.A(_00370_),
    .Y(_02639_));
 OA21x2_ASAP7_75t_R _06148_ (.A1(net114),
    .A2(net353),
    .B(_02639_),
    .Y(_02640_));
 AO32x1_ASAP7_75t_R _06149_ (.A1(net395),
    .A2(net114),
    .A3(_02543_),
    .B1(net395),
    .B2(_02640_),
    .Y(_02641_));
 INVx1_ASAP7_75t_R _06150_ (.A(_00371_),
    .Y(_02642_));
 OA21x2_ASAP7_75t_R _06151_ (.A1(net569),
    .A2(net353),
    .B(_02642_),
    .Y(_02643_));
 AO32x1_ASAP7_75t_L _06152_ (.A1(net395),
    .A2(net569),
    .A3(_02543_),
    .B1(net395),
    .B2(_02643_),
    .Y(_02644_));
 INVx1_ASAP7_75t_R _06153_ (.A(_00372_),
    .Y(_02645_));
 OA21x2_ASAP7_75t_L _06154_ (.A1(net570),
    .A2(net353),
    .B(_02645_),
    .Y(_02646_));
 AO32x1_ASAP7_75t_L _06155_ (.A1(net614),
    .A2(net570),
    .A3(_02543_),
    .B1(net395),
    .B2(_02646_),
    .Y(_02647_));
 INVx1_ASAP7_75t_R _06156_ (.A(_00373_),
    .Y(_02648_));
 OA21x2_ASAP7_75t_R _06157_ (.A1(net571),
    .A2(net353),
    .B(_02648_),
    .Y(_02649_));
 AO32x1_ASAP7_75t_L _06158_ (.A1(net395),
    .A2(net571),
    .A3(_02543_),
    .B1(net395),
    .B2(_02649_),
    .Y(_02650_));
 INVx1_ASAP7_75t_R _06159_ (.A(_00374_),
    .Y(_02651_));
 OA21x2_ASAP7_75t_R _06160_ (.A1(net572),
    .A2(net353),
    .B(_02651_),
    .Y(_02652_));
 AO32x1_ASAP7_75t_L _06161_ (.A1(net395),
    .A2(net572),
    .A3(_02543_),
    .B1(net395),
    .B2(_02652_),
    .Y(_02653_));
 INVx1_ASAP7_75t_R _06162_ (.A(_00375_),
    .Y(_02654_));
 OA21x2_ASAP7_75t_R _06163_ (.A1(net573),
    .A2(net353),
    .B(_02654_),
    .Y(_02655_));
 AO32x1_ASAP7_75t_L _06164_ (.A1(net395),
    .A2(net573),
    .A3(_02543_),
    .B1(net395),
    .B2(_02655_),
    .Y(_02656_));
 AND2x6_ASAP7_75t_R _06165_ (.A(net386),
    .B(_02627_),
    .Y(_02657_));
 INVx1_ASAP7_75t_R _06166_ (.A(_00376_),
    .Y(_02658_));
 AO32x1_ASAP7_75t_L _06167_ (.A1(_02657_),
    .A2(_02658_),
    .A3(_02658_),
    .B1(net360),
    .B2(net115),
    .Y(_02659_));
 INVx1_ASAP7_75t_R _06168_ (.A(_00377_),
    .Y(_02660_));
 AO32x1_ASAP7_75t_L _06169_ (.A1(_02657_),
    .A2(_02660_),
    .A3(_02660_),
    .B1(net360),
    .B2(net116),
    .Y(_02661_));
 INVx1_ASAP7_75t_R _06170_ (.A(_00378_),
    .Y(_02662_));
 AO32x1_ASAP7_75t_L _06171_ (.A1(_02657_),
    .A2(_02662_),
    .A3(_02662_),
    .B1(net360),
    .B2(net117),
    .Y(_02663_));
 INVx1_ASAP7_75t_R _06172_ (.A(_00379_),
    .Y(_02664_));
 AO32x1_ASAP7_75t_L _06173_ (.A1(_02657_),
    .A2(_02664_),
    .A3(_02664_),
    .B1(net360),
    .B2(net118),
    .Y(_02665_));
 INVx1_ASAP7_75t_R _06174_ (.A(_00380_),
    .Y(_02666_));
 AO32x1_ASAP7_75t_L _06175_ (.A1(_02657_),
    .A2(_02666_),
    .A3(_02666_),
    .B1(net360),
    .B2(net119),
    .Y(_02667_));
 INVx1_ASAP7_75t_R _06176_ (.A(_00381_),
    .Y(_02668_));
 AO32x1_ASAP7_75t_L _06177_ (.A1(_02657_),
    .A2(_02668_),
    .A3(_02668_),
    .B1(net360),
    .B2(net120),
    .Y(_02669_));
 INVx1_ASAP7_75t_R _06178_ (.A(_00382_),
    .Y(_02670_));
 AO32x1_ASAP7_75t_L _06179_ (.A1(_02657_),
    .A2(_02670_),
    .A3(_02670_),
    .B1(net360),
    .B2(net121),
    .Y(_02671_));
 INVx1_ASAP7_75t_R _06180_ (.A(_00383_),
    .Y(_02672_));
 AO32x1_ASAP7_75t_L _06181_ (.A1(_02657_),
    .A2(_02672_),
    .A3(_02672_),
    .B1(net360),
    .B2(net122),
    .Y(_02673_));
 INVx1_ASAP7_75t_R _06182_ (.A(_00384_),
    .Y(_02674_));
 AO32x1_ASAP7_75t_L _06183_ (.A1(_02657_),
    .A2(_02674_),
    .A3(_02674_),
    .B1(net360),
    .B2(net123),
    .Y(_02675_));
 INVx1_ASAP7_75t_R _06184_ (.A(_00385_),
    .Y(_02676_));
 AO32x1_ASAP7_75t_L _06185_ (.A1(_02657_),
    .A2(_02676_),
    .A3(_02676_),
    .B1(net360),
    .B2(net124),
    .Y(_02677_));
 INVx1_ASAP7_75t_R _06186_ (.A(_00386_),
    .Y(_02678_));
 AO32x1_ASAP7_75t_L _06187_ (.A1(_02657_),
    .A2(_02678_),
    .A3(_02678_),
    .B1(net360),
    .B2(net125),
    .Y(_02679_));
 INVx1_ASAP7_75t_R _06188_ (.A(_00387_),
    .Y(_02680_));
 AO32x1_ASAP7_75t_L _06189_ (.A1(_02657_),
    .A2(_02680_),
    .A3(_02680_),
    .B1(net360),
    .B2(net126),
    .Y(_02681_));
 INVx1_ASAP7_75t_R _06190_ (.A(_00388_),
    .Y(_02682_));
 AO32x1_ASAP7_75t_L _06191_ (.A1(_02657_),
    .A2(_02682_),
    .A3(_02682_),
    .B1(net360),
    .B2(net101),
    .Y(_02683_));
 INVx1_ASAP7_75t_R _06192_ (.A(_00389_),
    .Y(_02684_));
 AO32x1_ASAP7_75t_L _06193_ (.A1(_02657_),
    .A2(_02684_),
    .A3(_02684_),
    .B1(net360),
    .B2(net102),
    .Y(_02685_));
 INVx1_ASAP7_75t_R _06194_ (.A(_00390_),
    .Y(_02686_));
 AO32x1_ASAP7_75t_L _06195_ (.A1(_02657_),
    .A2(_02686_),
    .A3(_02686_),
    .B1(net360),
    .B2(net103),
    .Y(_02687_));
 INVx1_ASAP7_75t_R _06196_ (.A(_00391_),
    .Y(_02688_));
 AO32x1_ASAP7_75t_L _06197_ (.A1(_02657_),
    .A2(_02688_),
    .A3(_02688_),
    .B1(net360),
    .B2(net565),
    .Y(_02689_));
 INVx1_ASAP7_75t_R _06198_ (.A(_00392_),
    .Y(_02690_));
 AO32x1_ASAP7_75t_L _06199_ (.A1(_02657_),
    .A2(_02690_),
    .A3(_02690_),
    .B1(net360),
    .B2(net104),
    .Y(_02691_));
 INVx1_ASAP7_75t_R _06200_ (.A(_00393_),
    .Y(_02692_));
 AO32x1_ASAP7_75t_R _06201_ (.A1(_02657_),
    .A2(_02692_),
    .A3(_02692_),
    .B1(net360),
    .B2(net624),
    .Y(_02693_));
 INVx1_ASAP7_75t_R _06202_ (.A(_00394_),
    .Y(_02694_));
 AO32x1_ASAP7_75t_L _06203_ (.A1(_02657_),
    .A2(_02694_),
    .A3(_02694_),
    .B1(net360),
    .B2(net566),
    .Y(_02695_));
 INVx1_ASAP7_75t_R _06204_ (.A(_00395_),
    .Y(_02696_));
 AO32x1_ASAP7_75t_L _06205_ (.A1(_02657_),
    .A2(_02696_),
    .A3(_02696_),
    .B1(net360),
    .B2(net105),
    .Y(_02697_));
 INVx1_ASAP7_75t_R _06206_ (.A(_00396_),
    .Y(_02698_));
 AO32x1_ASAP7_75t_L _06207_ (.A1(_02657_),
    .A2(_02698_),
    .A3(_02698_),
    .B1(net360),
    .B2(net106),
    .Y(_02699_));
 INVx1_ASAP7_75t_R _06208_ (.A(_00397_),
    .Y(_02700_));
 AO32x1_ASAP7_75t_L _06209_ (.A1(_02657_),
    .A2(_02700_),
    .A3(_02700_),
    .B1(net360),
    .B2(net107),
    .Y(_02701_));
 INVx1_ASAP7_75t_R _06210_ (.A(_00398_),
    .Y(_02702_));
 AO32x1_ASAP7_75t_L _06211_ (.A1(_02657_),
    .A2(_02702_),
    .A3(_02702_),
    .B1(net360),
    .B2(net108),
    .Y(_02703_));
 INVx1_ASAP7_75t_R _06212_ (.A(_00399_),
    .Y(_02704_));
 AO32x1_ASAP7_75t_L _06213_ (.A1(_02657_),
    .A2(_02704_),
    .A3(_02704_),
    .B1(net360),
    .B2(net109),
    .Y(_02705_));
 AND2x2_ASAP7_75t_R _06214_ (.A(net1932),
    .B(net626),
    .Y(_02706_));
 AND2x2_ASAP7_75t_R _06215_ (.A(net1932),
    .B(net627),
    .Y(_02707_));
 AND2x2_ASAP7_75t_R _06216_ (.A(net1932),
    .B(net628),
    .Y(_02708_));
 AND2x2_ASAP7_75t_SL _06217_ (.A(net1894),
    .B(net704),
    .Y(_02709_));
 INVx1_ASAP7_75t_SL _06218_ (.A(net111),
    .Y(_02710_));
 AND3x1_ASAP7_75t_SL _06219_ (.A(net596),
    .B(_02710_),
    .C(net567),
    .Y(_02711_));
 AO21x1_ASAP7_75t_L _06220_ (.A1(net1928),
    .A2(_02711_),
    .B(_02533_),
    .Y(_02712_));
 OA211x2_ASAP7_75t_SL _06221_ (.A1(_02711_),
    .A2(_02627_),
    .B(_02712_),
    .C(net552),
    .Y(_02713_));
 AND2x2_ASAP7_75t_R _06222_ (.A(_00366_),
    .B(_02536_),
    .Y(_02714_));
 AO32x1_ASAP7_75t_L _06223_ (.A1(net596),
    .A2(_02625_),
    .A3(_02710_),
    .B1(_02714_),
    .B2(_02627_),
    .Y(_02715_));
 AND2x2_ASAP7_75t_L _06224_ (.A(net552),
    .B(_02715_),
    .Y(_02716_));
 AND2x2_ASAP7_75t_R _06225_ (.A(_00365_),
    .B(_02537_),
    .Y(_02717_));
 AO32x1_ASAP7_75t_L _06226_ (.A1(net596),
    .A2(_02623_),
    .A3(net1880),
    .B1(_02717_),
    .B2(_02627_),
    .Y(_02718_));
 AND2x2_ASAP7_75t_L _06227_ (.A(net552),
    .B(_02718_),
    .Y(_02719_));
 AND3x1_ASAP7_75t_SL _06228_ (.A(net1881),
    .B(net111),
    .C(net596),
    .Y(_02720_));
 AO21x1_ASAP7_75t_L _06229_ (.A1(net1928),
    .A2(_02720_),
    .B(_02538_),
    .Y(_02721_));
 OA211x2_ASAP7_75t_SL _06230_ (.A1(_02720_),
    .A2(_02627_),
    .B(_02721_),
    .C(net552),
    .Y(_02722_));
 OR2x4_ASAP7_75t_R _06231_ (.A(_01848_),
    .B(net1938),
    .Y(_02723_));
 INVx1_ASAP7_75t_R _06232_ (.A(_02723_),
    .Y(_02724_));
 AO32x1_ASAP7_75t_R _06233_ (.A1(_02723_),
    .A2(_02021_),
    .A3(_00359_),
    .B1(_01849_),
    .B2(_02724_),
    .Y(_02725_));
 AND2x2_ASAP7_75t_R _06234_ (.A(net275),
    .B(net276),
    .Y(_02726_));
 INVx1_ASAP7_75t_R _06235_ (.A(_02726_),
    .Y(_02727_));
 OA211x2_ASAP7_75t_R _06236_ (.A1(net276),
    .A2(_01849_),
    .B(_02021_),
    .C(_02727_),
    .Y(_02728_));
 AO32x1_ASAP7_75t_R _06237_ (.A1(_02728_),
    .A2(_02723_),
    .A3(_02723_),
    .B1(net276),
    .B2(_02724_),
    .Y(_02729_));
 AND2x2_ASAP7_75t_R _06238_ (.A(_01851_),
    .B(_02726_),
    .Y(_02730_));
 AO332x1_ASAP7_75t_R _06239_ (.A1(net277),
    .A2(_02724_),
    .A3(_02724_),
    .B1(_00361_),
    .B2(_02726_),
    .B3(_02723_),
    .C1(_01851_),
    .C2(_02727_),
    .Y(_02731_));
 AND2x2_ASAP7_75t_R _06240_ (.A(_02021_),
    .B(_02731_),
    .Y(_02732_));
 AND2x2_ASAP7_75t_R _06241_ (.A(net279),
    .B(_02730_),
    .Y(_02733_));
 INVx1_ASAP7_75t_R _06242_ (.A(_02733_),
    .Y(_02734_));
 OA211x2_ASAP7_75t_R _06243_ (.A1(_02730_),
    .A2(net279),
    .B(_02734_),
    .C(_02021_),
    .Y(_02735_));
 AO32x1_ASAP7_75t_R _06244_ (.A1(_02735_),
    .A2(_02723_),
    .A3(_02723_),
    .B1(net279),
    .B2(_02724_),
    .Y(_02736_));
 OR2x2_ASAP7_75t_R _06245_ (.A(_02734_),
    .B(_01853_),
    .Y(_02737_));
 OA211x2_ASAP7_75t_R _06246_ (.A1(_02733_),
    .A2(net280),
    .B(_02737_),
    .C(_02021_),
    .Y(_02738_));
 AO32x1_ASAP7_75t_R _06247_ (.A1(_02738_),
    .A2(_02723_),
    .A3(_02723_),
    .B1(net280),
    .B2(_02724_),
    .Y(_02739_));
 XOR2x2_ASAP7_75t_R _06248_ (.A(_02737_),
    .B(_00364_),
    .Y(_02740_));
 AO32x1_ASAP7_75t_R _06249_ (.A1(_02740_),
    .A2(_02723_),
    .A3(_02021_),
    .B1(_01854_),
    .B2(_02724_),
    .Y(_02741_));
 AND3x1_ASAP7_75t_R _06250_ (.A(_01291_),
    .B(_01305_),
    .C(_01304_),
    .Y(_02742_));
 INVx1_ASAP7_75t_R _06251_ (.A(net747),
    .Y(_02743_));
 INVx1_ASAP7_75t_R _06252_ (.A(net2398),
    .Y(_02744_));
 OR3x1_ASAP7_75t_R _06253_ (.A(net742),
    .B(net746),
    .C(_02743_),
    .Y(_02745_));
 OR2x2_ASAP7_75t_R _06254_ (.A(_02745_),
    .B(net743),
    .Y(_02746_));
 OR3x1_ASAP7_75t_R _06255_ (.A(_02746_),
    .B(net744),
    .C(net266),
    .Y(_02747_));
 INVx1_ASAP7_75t_R _06256_ (.A(_02747_),
    .Y(_02748_));
 AND2x2_ASAP7_75t_R _06257_ (.A(net745),
    .B(_02748_),
    .Y(_02749_));
 INVx1_ASAP7_75t_R _06258_ (.A(_02749_),
    .Y(_02750_));
 OR2x2_ASAP7_75t_R _06259_ (.A(net740),
    .B(net741),
    .Y(_02751_));
 INVx1_ASAP7_75t_R _06260_ (.A(net731),
    .Y(_02752_));
 OR5x1_ASAP7_75t_R _06261_ (.A(_02751_),
    .B(_02752_),
    .C(net733),
    .D(net734),
    .E(net732),
    .Y(_02753_));
 INVx1_ASAP7_75t_R _06262_ (.A(net736),
    .Y(_02754_));
 OR4x1_ASAP7_75t_R _06263_ (.A(_02754_),
    .B(net735),
    .C(net737),
    .D(net738),
    .Y(_02755_));
 OR2x2_ASAP7_75t_R _06264_ (.A(_02753_),
    .B(_02755_),
    .Y(_02756_));
 OR2x2_ASAP7_75t_R _06265_ (.A(_02750_),
    .B(_02756_),
    .Y(_02757_));
 INVx2_ASAP7_75t_R _06266_ (.A(_02757_),
    .Y(_02758_));
 AND2x2_ASAP7_75t_R _06267_ (.A(_02742_),
    .B(_02758_),
    .Y(_02759_));
 INVx2_ASAP7_75t_R _06268_ (.A(_02759_),
    .Y(_02760_));
 AO32x1_ASAP7_75t_R _06269_ (.A1(_02760_),
    .A2(_02536_),
    .A3(_02536_),
    .B1(net706),
    .B2(_02759_),
    .Y(_02761_));
 AO32x1_ASAP7_75t_R _06270_ (.A1(_02760_),
    .A2(_02537_),
    .A3(_02537_),
    .B1(net717),
    .B2(_02759_),
    .Y(_02762_));
 AO32x1_ASAP7_75t_R _06271_ (.A1(_02760_),
    .A2(_02630_),
    .A3(_02630_),
    .B1(net728),
    .B2(_02759_),
    .Y(_02763_));
 AO32x1_ASAP7_75t_R _06272_ (.A1(net367),
    .A2(_02633_),
    .A3(_02633_),
    .B1(net739),
    .B2(net368),
    .Y(_02764_));
 AO32x1_ASAP7_75t_R _06273_ (.A1(_02760_),
    .A2(_02636_),
    .A3(_02636_),
    .B1(net748),
    .B2(_02759_),
    .Y(_02765_));
 AO32x1_ASAP7_75t_R _06274_ (.A1(net367),
    .A2(_02639_),
    .A3(_02639_),
    .B1(net749),
    .B2(net368),
    .Y(_02766_));
 AO32x1_ASAP7_75t_R _06275_ (.A1(_02760_),
    .A2(_02642_),
    .A3(_02642_),
    .B1(net750),
    .B2(_02759_),
    .Y(_02767_));
 AO32x1_ASAP7_75t_R _06276_ (.A1(_02760_),
    .A2(_02645_),
    .A3(_02645_),
    .B1(net751),
    .B2(_02759_),
    .Y(_02768_));
 AO32x1_ASAP7_75t_R _06277_ (.A1(_02760_),
    .A2(_02648_),
    .A3(_02648_),
    .B1(net752),
    .B2(_02759_),
    .Y(_02769_));
 AO32x1_ASAP7_75t_R _06278_ (.A1(_02760_),
    .A2(_02651_),
    .A3(_02651_),
    .B1(net753),
    .B2(_02759_),
    .Y(_02770_));
 AO32x1_ASAP7_75t_R _06279_ (.A1(net367),
    .A2(_02654_),
    .A3(_02654_),
    .B1(net707),
    .B2(net368),
    .Y(_02771_));
 INVx1_ASAP7_75t_R _06280_ (.A(_00400_),
    .Y(_02772_));
 AO32x1_ASAP7_75t_R _06281_ (.A1(_02760_),
    .A2(_02658_),
    .A3(_02658_),
    .B1(_02772_),
    .B2(_02759_),
    .Y(_02773_));
 INVx1_ASAP7_75t_R _06282_ (.A(_00401_),
    .Y(_02774_));
 AO32x1_ASAP7_75t_R _06283_ (.A1(_02760_),
    .A2(_02660_),
    .A3(_02660_),
    .B1(_02774_),
    .B2(_02759_),
    .Y(_02775_));
 INVx1_ASAP7_75t_R _06284_ (.A(_00402_),
    .Y(_02776_));
 AO32x1_ASAP7_75t_R _06285_ (.A1(_02760_),
    .A2(_02662_),
    .A3(_02662_),
    .B1(_02776_),
    .B2(_02759_),
    .Y(_02777_));
 INVx1_ASAP7_75t_R _06286_ (.A(_00403_),
    .Y(_02778_));
 AO32x1_ASAP7_75t_R _06287_ (.A1(net367),
    .A2(_02664_),
    .A3(_02664_),
    .B1(_02778_),
    .B2(net368),
    .Y(_02779_));
 INVx1_ASAP7_75t_R _06288_ (.A(_00404_),
    .Y(_02780_));
 AO32x1_ASAP7_75t_R _06289_ (.A1(_02760_),
    .A2(_02666_),
    .A3(_02666_),
    .B1(_02780_),
    .B2(_02759_),
    .Y(_02781_));
 INVx1_ASAP7_75t_R _06290_ (.A(_00405_),
    .Y(_02782_));
 AO32x1_ASAP7_75t_R _06291_ (.A1(_02760_),
    .A2(_02668_),
    .A3(_02668_),
    .B1(_02782_),
    .B2(_02759_),
    .Y(_02783_));
 INVx1_ASAP7_75t_R _06292_ (.A(_00406_),
    .Y(_02784_));
 AO32x1_ASAP7_75t_R _06293_ (.A1(_02760_),
    .A2(_02670_),
    .A3(_02670_),
    .B1(_02784_),
    .B2(_02759_),
    .Y(_02785_));
 INVx1_ASAP7_75t_R _06294_ (.A(_00407_),
    .Y(_02786_));
 AO32x1_ASAP7_75t_R _06295_ (.A1(_02760_),
    .A2(_02672_),
    .A3(_02672_),
    .B1(_02786_),
    .B2(_02759_),
    .Y(_02787_));
 INVx1_ASAP7_75t_R _06296_ (.A(_00408_),
    .Y(_02788_));
 AO32x1_ASAP7_75t_R _06297_ (.A1(_02760_),
    .A2(_02674_),
    .A3(_02674_),
    .B1(_02788_),
    .B2(_02759_),
    .Y(_02789_));
 INVx1_ASAP7_75t_R _06298_ (.A(_00409_),
    .Y(_02790_));
 AO32x1_ASAP7_75t_R _06299_ (.A1(_02760_),
    .A2(_02676_),
    .A3(_02676_),
    .B1(_02790_),
    .B2(_02759_),
    .Y(_02791_));
 INVx1_ASAP7_75t_R _06300_ (.A(_00410_),
    .Y(_02792_));
 AO32x1_ASAP7_75t_R _06301_ (.A1(net367),
    .A2(_02678_),
    .A3(_02678_),
    .B1(_02792_),
    .B2(net368),
    .Y(_02793_));
 INVx1_ASAP7_75t_R _06302_ (.A(_00411_),
    .Y(_02794_));
 AO32x1_ASAP7_75t_R _06303_ (.A1(net367),
    .A2(_02680_),
    .A3(_02680_),
    .B1(_02794_),
    .B2(net368),
    .Y(_02795_));
 INVx1_ASAP7_75t_R _06304_ (.A(_00412_),
    .Y(_02796_));
 AO32x1_ASAP7_75t_R _06305_ (.A1(net367),
    .A2(_02682_),
    .A3(_02682_),
    .B1(_02796_),
    .B2(net368),
    .Y(_02797_));
 INVx1_ASAP7_75t_R _06306_ (.A(_00413_),
    .Y(_02798_));
 AO32x1_ASAP7_75t_R _06307_ (.A1(net367),
    .A2(_02684_),
    .A3(_02684_),
    .B1(_02798_),
    .B2(net368),
    .Y(_02799_));
 INVx1_ASAP7_75t_R _06308_ (.A(_00414_),
    .Y(_02800_));
 AO32x1_ASAP7_75t_R _06309_ (.A1(net367),
    .A2(_02686_),
    .A3(_02686_),
    .B1(_02800_),
    .B2(net368),
    .Y(_02801_));
 INVx1_ASAP7_75t_R _06310_ (.A(_00415_),
    .Y(_02802_));
 AO32x1_ASAP7_75t_R _06311_ (.A1(net367),
    .A2(_02688_),
    .A3(_02688_),
    .B1(_02802_),
    .B2(net368),
    .Y(_02803_));
 INVx1_ASAP7_75t_R _06312_ (.A(_00416_),
    .Y(_02804_));
 AO32x1_ASAP7_75t_R _06313_ (.A1(net367),
    .A2(_02690_),
    .A3(_02690_),
    .B1(_02804_),
    .B2(net368),
    .Y(_02805_));
 INVx1_ASAP7_75t_R _06314_ (.A(_00417_),
    .Y(_02806_));
 AO32x1_ASAP7_75t_R _06315_ (.A1(net367),
    .A2(_02692_),
    .A3(_02692_),
    .B1(_02806_),
    .B2(net368),
    .Y(_02807_));
 INVx1_ASAP7_75t_R _06316_ (.A(_00418_),
    .Y(_02808_));
 AO32x1_ASAP7_75t_R _06317_ (.A1(net367),
    .A2(_02694_),
    .A3(_02694_),
    .B1(_02808_),
    .B2(net368),
    .Y(_02809_));
 INVx1_ASAP7_75t_R _06318_ (.A(_00419_),
    .Y(_02810_));
 AO32x1_ASAP7_75t_R _06319_ (.A1(net367),
    .A2(_02696_),
    .A3(_02696_),
    .B1(_02810_),
    .B2(net368),
    .Y(_02811_));
 INVx1_ASAP7_75t_R _06320_ (.A(_00420_),
    .Y(_02812_));
 AO32x1_ASAP7_75t_R _06321_ (.A1(net367),
    .A2(_02698_),
    .A3(_02698_),
    .B1(_02812_),
    .B2(net368),
    .Y(_02813_));
 INVx1_ASAP7_75t_R _06322_ (.A(_00421_),
    .Y(_02814_));
 AO32x1_ASAP7_75t_R _06323_ (.A1(net367),
    .A2(_02700_),
    .A3(_02700_),
    .B1(_02814_),
    .B2(_02759_),
    .Y(_02815_));
 INVx1_ASAP7_75t_R _06324_ (.A(_00422_),
    .Y(_02816_));
 AO32x1_ASAP7_75t_R _06325_ (.A1(net367),
    .A2(_02702_),
    .A3(_02702_),
    .B1(_02816_),
    .B2(net368),
    .Y(_02817_));
 INVx1_ASAP7_75t_R _06326_ (.A(_00423_),
    .Y(_02818_));
 AO32x1_ASAP7_75t_R _06327_ (.A1(net367),
    .A2(_02704_),
    .A3(_02704_),
    .B1(_02818_),
    .B2(net368),
    .Y(_02819_));
 OR2x2_ASAP7_75t_R _06328_ (.A(_02755_),
    .B(_02751_),
    .Y(_02820_));
 OR4x1_ASAP7_75t_R _06329_ (.A(net731),
    .B(net732),
    .C(net733),
    .D(net734),
    .Y(_02821_));
 OR2x2_ASAP7_75t_R _06330_ (.A(_02820_),
    .B(_02821_),
    .Y(_02822_));
 OR2x2_ASAP7_75t_R _06331_ (.A(_02750_),
    .B(_02822_),
    .Y(_02823_));
 INVx2_ASAP7_75t_R _06332_ (.A(net365),
    .Y(_02824_));
 AO32x1_ASAP7_75t_R _06333_ (.A1(_02824_),
    .A2(_02772_),
    .A3(_02772_),
    .B1(net706),
    .B2(net365),
    .Y(_02825_));
 AO32x1_ASAP7_75t_R _06334_ (.A1(_02824_),
    .A2(_02774_),
    .A3(_02774_),
    .B1(net717),
    .B2(net365),
    .Y(_02826_));
 AO32x1_ASAP7_75t_R _06335_ (.A1(_02824_),
    .A2(_02776_),
    .A3(_02776_),
    .B1(net728),
    .B2(net365),
    .Y(_02827_));
 AO32x1_ASAP7_75t_R _06336_ (.A1(_02824_),
    .A2(_02778_),
    .A3(_02778_),
    .B1(net739),
    .B2(net365),
    .Y(_02828_));
 AO32x1_ASAP7_75t_R _06337_ (.A1(_02824_),
    .A2(_02780_),
    .A3(_02780_),
    .B1(net748),
    .B2(net365),
    .Y(_02829_));
 AO32x1_ASAP7_75t_R _06338_ (.A1(_02824_),
    .A2(_02782_),
    .A3(_02782_),
    .B1(net749),
    .B2(net365),
    .Y(_02830_));
 AO32x1_ASAP7_75t_R _06339_ (.A1(_02824_),
    .A2(_02784_),
    .A3(_02784_),
    .B1(net750),
    .B2(net365),
    .Y(_02831_));
 AO32x1_ASAP7_75t_R _06340_ (.A1(_02824_),
    .A2(_02786_),
    .A3(_02786_),
    .B1(net751),
    .B2(net365),
    .Y(_02832_));
 AO32x1_ASAP7_75t_R _06341_ (.A1(_02824_),
    .A2(_02788_),
    .A3(_02788_),
    .B1(net752),
    .B2(net365),
    .Y(_02833_));
 AO32x1_ASAP7_75t_R _06342_ (.A1(_02824_),
    .A2(_02790_),
    .A3(_02790_),
    .B1(net753),
    .B2(net365),
    .Y(_02834_));
 AO32x1_ASAP7_75t_R _06343_ (.A1(_02824_),
    .A2(_02792_),
    .A3(_02792_),
    .B1(net707),
    .B2(net365),
    .Y(_02835_));
 AO32x1_ASAP7_75t_R _06344_ (.A1(_02824_),
    .A2(_02794_),
    .A3(_02794_),
    .B1(net708),
    .B2(net365),
    .Y(_02836_));
 AO32x1_ASAP7_75t_R _06345_ (.A1(_02824_),
    .A2(_02796_),
    .A3(_02796_),
    .B1(net709),
    .B2(net365),
    .Y(_02837_));
 AO32x1_ASAP7_75t_R _06346_ (.A1(_02824_),
    .A2(_02798_),
    .A3(_02798_),
    .B1(net710),
    .B2(net365),
    .Y(_02838_));
 AO32x1_ASAP7_75t_R _06347_ (.A1(_02824_),
    .A2(_02800_),
    .A3(_02800_),
    .B1(net711),
    .B2(net365),
    .Y(_02839_));
 AO32x1_ASAP7_75t_R _06348_ (.A1(_02824_),
    .A2(_02802_),
    .A3(_02802_),
    .B1(net712),
    .B2(net365),
    .Y(_02840_));
 AO32x1_ASAP7_75t_R _06349_ (.A1(_02824_),
    .A2(_02804_),
    .A3(_02804_),
    .B1(net713),
    .B2(net365),
    .Y(_02841_));
 AO32x1_ASAP7_75t_R _06350_ (.A1(_02824_),
    .A2(_02806_),
    .A3(_02806_),
    .B1(net714),
    .B2(net365),
    .Y(_02842_));
 AO32x1_ASAP7_75t_R _06351_ (.A1(_02824_),
    .A2(_02808_),
    .A3(_02808_),
    .B1(net715),
    .B2(net365),
    .Y(_02843_));
 AO32x1_ASAP7_75t_R _06352_ (.A1(_02824_),
    .A2(_02810_),
    .A3(_02810_),
    .B1(net716),
    .B2(net365),
    .Y(_02844_));
 AO32x1_ASAP7_75t_R _06353_ (.A1(_02824_),
    .A2(_02812_),
    .A3(_02812_),
    .B1(net718),
    .B2(net365),
    .Y(_02845_));
 AO32x1_ASAP7_75t_R _06354_ (.A1(_02824_),
    .A2(_02814_),
    .A3(_02814_),
    .B1(net719),
    .B2(net365),
    .Y(_02846_));
 AO32x1_ASAP7_75t_R _06355_ (.A1(_02824_),
    .A2(_02816_),
    .A3(_02816_),
    .B1(net720),
    .B2(net365),
    .Y(_02847_));
 AO32x1_ASAP7_75t_R _06356_ (.A1(_02824_),
    .A2(_02818_),
    .A3(_02818_),
    .B1(net721),
    .B2(net365),
    .Y(_02848_));
 AND2x4_ASAP7_75t_SL _06357_ (.A(net758),
    .B(_02031_),
    .Y(_02849_));
 OA21x2_ASAP7_75t_SL _06358_ (.A1(_01309_),
    .A2(net758),
    .B(_02030_),
    .Y(_02850_));
 OR3x2_ASAP7_75t_SL _06359_ (.A(net393),
    .B(_02849_),
    .C(_02850_),
    .Y(_02851_));
 INVx3_ASAP7_75t_L _06360_ (.A(_02851_),
    .Y(_02852_));
 INVx4_ASAP7_75t_SL _06361_ (.A(_02849_),
    .Y(_02853_));
 INVx1_ASAP7_75t_R _06362_ (.A(_00540_),
    .Y(_02854_));
 AND2x4_ASAP7_75t_SL _06363_ (.A(_02849_),
    .B(_03368_),
    .Y(_02855_));
 AO32x1_ASAP7_75t_SL _06364_ (.A1(net1937),
    .A2(_01454_),
    .A3(net608),
    .B1(_02854_),
    .B2(net345),
    .Y(_02856_));
 AO32x1_ASAP7_75t_SL _06365_ (.A1(net491),
    .A2(_02856_),
    .A3(_02856_),
    .B1(net935),
    .B2(net495),
    .Y(_02857_));
 INVx1_ASAP7_75t_R _06366_ (.A(_00541_),
    .Y(_02858_));
 AO32x1_ASAP7_75t_SL _06367_ (.A1(net1937),
    .A2(_01455_),
    .A3(net608),
    .B1(_02858_),
    .B2(net345),
    .Y(_02859_));
 AO32x1_ASAP7_75t_SL _06368_ (.A1(net491),
    .A2(_02859_),
    .A3(_02859_),
    .B1(net962),
    .B2(net495),
    .Y(_02860_));
 INVx1_ASAP7_75t_R _06369_ (.A(_00542_),
    .Y(_02861_));
 AO32x1_ASAP7_75t_SL _06370_ (.A1(net1937),
    .A2(_01456_),
    .A3(net608),
    .B1(_02861_),
    .B2(net345),
    .Y(_02862_));
 AO32x1_ASAP7_75t_SL _06371_ (.A1(net491),
    .A2(_02862_),
    .A3(_02862_),
    .B1(net973),
    .B2(net495),
    .Y(_02863_));
 INVx1_ASAP7_75t_R _06372_ (.A(_00543_),
    .Y(_02864_));
 AO32x1_ASAP7_75t_SL _06373_ (.A1(net1937),
    .A2(_01457_),
    .A3(net608),
    .B1(_02864_),
    .B2(net345),
    .Y(_02865_));
 AO32x1_ASAP7_75t_SL _06374_ (.A1(net491),
    .A2(_02865_),
    .A3(_02865_),
    .B1(net984),
    .B2(net495),
    .Y(_02866_));
 INVx1_ASAP7_75t_R _06375_ (.A(_00544_),
    .Y(_02867_));
 AO32x1_ASAP7_75t_SL _06376_ (.A1(net1937),
    .A2(_01458_),
    .A3(net555),
    .B1(_02867_),
    .B2(net345),
    .Y(_02868_));
 AO32x1_ASAP7_75t_SL _06377_ (.A1(net493),
    .A2(_02868_),
    .A3(_02868_),
    .B1(net995),
    .B2(_02852_),
    .Y(_02869_));
 INVx1_ASAP7_75t_R _06378_ (.A(_00545_),
    .Y(_02870_));
 AO32x1_ASAP7_75t_L _06379_ (.A1(_02853_),
    .A2(_01459_),
    .A3(net555),
    .B1(_02870_),
    .B2(_02855_),
    .Y(_02871_));
 AO32x1_ASAP7_75t_SL _06380_ (.A1(net493),
    .A2(_02871_),
    .A3(_02871_),
    .B1(net1006),
    .B2(_02852_),
    .Y(_02872_));
 INVx1_ASAP7_75t_R _06381_ (.A(_00546_),
    .Y(_02873_));
 AO32x1_ASAP7_75t_SL _06382_ (.A1(_02853_),
    .A2(_01460_),
    .A3(net555),
    .B1(_02873_),
    .B2(_02855_),
    .Y(_02874_));
 AO32x1_ASAP7_75t_SL _06383_ (.A1(net493),
    .A2(_02874_),
    .A3(_02874_),
    .B1(net1017),
    .B2(_02852_),
    .Y(_02875_));
 INVx1_ASAP7_75t_R _06384_ (.A(_00547_),
    .Y(_02876_));
 AO32x1_ASAP7_75t_L _06385_ (.A1(net1937),
    .A2(_01461_),
    .A3(net555),
    .B1(_02876_),
    .B2(_02855_),
    .Y(_02877_));
 AO32x1_ASAP7_75t_SL _06386_ (.A1(net493),
    .A2(_02877_),
    .A3(_02877_),
    .B1(net1028),
    .B2(_02852_),
    .Y(_02878_));
 INVx1_ASAP7_75t_R _06387_ (.A(_00548_),
    .Y(_02879_));
 AO32x1_ASAP7_75t_SL _06388_ (.A1(net1937),
    .A2(_01462_),
    .A3(net467),
    .B1(_02879_),
    .B2(net345),
    .Y(_02880_));
 AO32x1_ASAP7_75t_SL _06389_ (.A1(net493),
    .A2(_02880_),
    .A3(_02880_),
    .B1(net1039),
    .B2(_02852_),
    .Y(_02881_));
 INVx1_ASAP7_75t_R _06390_ (.A(_00549_),
    .Y(_02882_));
 AO32x1_ASAP7_75t_SL _06391_ (.A1(_02853_),
    .A2(_01463_),
    .A3(net468),
    .B1(_02882_),
    .B2(net347),
    .Y(_02883_));
 AO32x1_ASAP7_75t_SL _06392_ (.A1(net493),
    .A2(_02883_),
    .A3(_02883_),
    .B1(net1050),
    .B2(_02852_),
    .Y(_02884_));
 INVx1_ASAP7_75t_R _06393_ (.A(_00550_),
    .Y(_02885_));
 AO32x1_ASAP7_75t_SL _06394_ (.A1(net1937),
    .A2(_01464_),
    .A3(net608),
    .B1(_02885_),
    .B2(net345),
    .Y(_02886_));
 AO32x1_ASAP7_75t_SL _06395_ (.A1(net491),
    .A2(_02886_),
    .A3(_02886_),
    .B1(net946),
    .B2(net495),
    .Y(_02887_));
 INVx1_ASAP7_75t_R _06396_ (.A(_00551_),
    .Y(_02888_));
 AO32x1_ASAP7_75t_SL _06397_ (.A1(net1937),
    .A2(_01465_),
    .A3(net470),
    .B1(_02888_),
    .B2(net345),
    .Y(_02889_));
 AO32x1_ASAP7_75t_SL _06398_ (.A1(net491),
    .A2(_02889_),
    .A3(_02889_),
    .B1(net953),
    .B2(net495),
    .Y(_02890_));
 INVx1_ASAP7_75t_R _06399_ (.A(_00552_),
    .Y(_02891_));
 AO32x1_ASAP7_75t_SL _06400_ (.A1(net1937),
    .A2(_01466_),
    .A3(net468),
    .B1(_02891_),
    .B2(net345),
    .Y(_02892_));
 AO32x1_ASAP7_75t_SL _06401_ (.A1(net491),
    .A2(_02892_),
    .A3(_02892_),
    .B1(net954),
    .B2(net495),
    .Y(_02893_));
 INVx1_ASAP7_75t_R _06402_ (.A(_00553_),
    .Y(_02894_));
 AO32x1_ASAP7_75t_SL _06403_ (.A1(net1937),
    .A2(_01467_),
    .A3(net470),
    .B1(_02894_),
    .B2(net345),
    .Y(_02895_));
 AO32x1_ASAP7_75t_SL _06404_ (.A1(net491),
    .A2(_02895_),
    .A3(_02895_),
    .B1(net955),
    .B2(net495),
    .Y(_02896_));
 INVx1_ASAP7_75t_R _06405_ (.A(_00554_),
    .Y(_02897_));
 AO32x1_ASAP7_75t_SL _06406_ (.A1(net1937),
    .A2(_01468_),
    .A3(net467),
    .B1(_02897_),
    .B2(net345),
    .Y(_02898_));
 AO32x1_ASAP7_75t_SL _06407_ (.A1(net491),
    .A2(_02898_),
    .A3(_02898_),
    .B1(net956),
    .B2(net495),
    .Y(_02899_));
 INVx1_ASAP7_75t_R _06408_ (.A(_00555_),
    .Y(_02900_));
 AO32x1_ASAP7_75t_SL _06409_ (.A1(net1937),
    .A2(_01469_),
    .A3(net467),
    .B1(_02900_),
    .B2(net345),
    .Y(_02901_));
 AO32x1_ASAP7_75t_SL _06410_ (.A1(net491),
    .A2(_02901_),
    .A3(_02901_),
    .B1(net957),
    .B2(net495),
    .Y(_02902_));
 INVx1_ASAP7_75t_R _06411_ (.A(_00556_),
    .Y(_02903_));
 AO32x1_ASAP7_75t_SL _06412_ (.A1(net1937),
    .A2(_01470_),
    .A3(net467),
    .B1(_02903_),
    .B2(net345),
    .Y(_02904_));
 AO32x1_ASAP7_75t_SL _06413_ (.A1(net491),
    .A2(_02904_),
    .A3(_02904_),
    .B1(net958),
    .B2(net495),
    .Y(_02905_));
 INVx1_ASAP7_75t_R _06414_ (.A(_00557_),
    .Y(_02906_));
 AO32x1_ASAP7_75t_SL _06415_ (.A1(net1937),
    .A2(_01471_),
    .A3(net467),
    .B1(_02906_),
    .B2(net345),
    .Y(_02907_));
 AO32x1_ASAP7_75t_SL _06416_ (.A1(net491),
    .A2(_02907_),
    .A3(_02907_),
    .B1(net959),
    .B2(net495),
    .Y(_02908_));
 INVx1_ASAP7_75t_R _06417_ (.A(_00558_),
    .Y(_02909_));
 AO32x1_ASAP7_75t_SL _06418_ (.A1(net1937),
    .A2(_01472_),
    .A3(net608),
    .B1(_02909_),
    .B2(net345),
    .Y(_02910_));
 AO32x1_ASAP7_75t_SL _06419_ (.A1(net491),
    .A2(_02910_),
    .A3(_02910_),
    .B1(net960),
    .B2(net495),
    .Y(_02911_));
 INVx1_ASAP7_75t_R _06420_ (.A(_00559_),
    .Y(_02912_));
 AO32x1_ASAP7_75t_SL _06421_ (.A1(net1937),
    .A2(_01473_),
    .A3(net470),
    .B1(_02912_),
    .B2(net345),
    .Y(_02913_));
 AO32x1_ASAP7_75t_SL _06422_ (.A1(net491),
    .A2(_02913_),
    .A3(_02913_),
    .B1(net961),
    .B2(net495),
    .Y(_02914_));
 INVx1_ASAP7_75t_R _06423_ (.A(_00560_),
    .Y(_02915_));
 AO32x1_ASAP7_75t_SL _06424_ (.A1(net1937),
    .A2(_01474_),
    .A3(net468),
    .B1(_02915_),
    .B2(net345),
    .Y(_02916_));
 AO32x1_ASAP7_75t_SL _06425_ (.A1(net491),
    .A2(_02916_),
    .A3(_02916_),
    .B1(net963),
    .B2(net495),
    .Y(_02917_));
 INVx1_ASAP7_75t_R _06426_ (.A(_00561_),
    .Y(_02918_));
 AO32x1_ASAP7_75t_SL _06427_ (.A1(net1937),
    .A2(_01475_),
    .A3(net468),
    .B1(_02918_),
    .B2(net345),
    .Y(_02919_));
 AO32x1_ASAP7_75t_SL _06428_ (.A1(net493),
    .A2(_02919_),
    .A3(_02919_),
    .B1(net964),
    .B2(_02852_),
    .Y(_02920_));
 INVx1_ASAP7_75t_R _06429_ (.A(_00562_),
    .Y(_02921_));
 AO32x1_ASAP7_75t_SL _06430_ (.A1(net1937),
    .A2(_01476_),
    .A3(net467),
    .B1(_02921_),
    .B2(net345),
    .Y(_02922_));
 AO32x1_ASAP7_75t_SL _06431_ (.A1(net491),
    .A2(_02922_),
    .A3(_02922_),
    .B1(net965),
    .B2(net495),
    .Y(_02923_));
 INVx1_ASAP7_75t_R _06432_ (.A(_00563_),
    .Y(_02924_));
 AO32x1_ASAP7_75t_SL _06433_ (.A1(net1937),
    .A2(_01477_),
    .A3(net468),
    .B1(_02924_),
    .B2(net345),
    .Y(_02925_));
 AO32x1_ASAP7_75t_SL _06434_ (.A1(net493),
    .A2(_02925_),
    .A3(_02925_),
    .B1(net966),
    .B2(_02852_),
    .Y(_02926_));
 INVx1_ASAP7_75t_R _06435_ (.A(_00564_),
    .Y(_02927_));
 AO32x1_ASAP7_75t_SL _06436_ (.A1(net1937),
    .A2(_01478_),
    .A3(net467),
    .B1(_02927_),
    .B2(net345),
    .Y(_02928_));
 AO32x1_ASAP7_75t_SL _06437_ (.A1(net491),
    .A2(_02928_),
    .A3(_02928_),
    .B1(net967),
    .B2(net495),
    .Y(_02929_));
 INVx1_ASAP7_75t_R _06438_ (.A(_00565_),
    .Y(_02930_));
 AO32x1_ASAP7_75t_SL _06439_ (.A1(net1937),
    .A2(_01479_),
    .A3(net555),
    .B1(_02930_),
    .B2(net345),
    .Y(_02931_));
 AO32x1_ASAP7_75t_SL _06440_ (.A1(net493),
    .A2(_02931_),
    .A3(_02931_),
    .B1(net968),
    .B2(_02852_),
    .Y(_02932_));
 INVx1_ASAP7_75t_R _06441_ (.A(_00566_),
    .Y(_02933_));
 AO32x1_ASAP7_75t_SL _06442_ (.A1(net1937),
    .A2(_01480_),
    .A3(net467),
    .B1(_02933_),
    .B2(net345),
    .Y(_02934_));
 AO32x1_ASAP7_75t_SL _06443_ (.A1(net493),
    .A2(_02934_),
    .A3(_02934_),
    .B1(net969),
    .B2(_02852_),
    .Y(_02935_));
 INVx1_ASAP7_75t_R _06444_ (.A(_00567_),
    .Y(_02936_));
 AO32x1_ASAP7_75t_SL _06445_ (.A1(net1937),
    .A2(_01481_),
    .A3(net555),
    .B1(_02936_),
    .B2(net345),
    .Y(_02937_));
 AO32x1_ASAP7_75t_SL _06446_ (.A1(net491),
    .A2(_02937_),
    .A3(_02937_),
    .B1(net970),
    .B2(net495),
    .Y(_02938_));
 INVx1_ASAP7_75t_R _06447_ (.A(_00568_),
    .Y(_02939_));
 AO32x1_ASAP7_75t_SL _06448_ (.A1(net1937),
    .A2(_01482_),
    .A3(net467),
    .B1(_02939_),
    .B2(net345),
    .Y(_02940_));
 AO32x1_ASAP7_75t_SL _06449_ (.A1(net493),
    .A2(_02940_),
    .A3(_02940_),
    .B1(net971),
    .B2(_02852_),
    .Y(_02941_));
 INVx1_ASAP7_75t_R _06450_ (.A(_00569_),
    .Y(_02942_));
 AO32x1_ASAP7_75t_SL _06451_ (.A1(net1937),
    .A2(_01483_),
    .A3(net555),
    .B1(_02942_),
    .B2(net345),
    .Y(_02943_));
 AO32x1_ASAP7_75t_SL _06452_ (.A1(net493),
    .A2(_02943_),
    .A3(_02943_),
    .B1(net972),
    .B2(_02852_),
    .Y(_02944_));
 INVx1_ASAP7_75t_R _06453_ (.A(_00570_),
    .Y(_02945_));
 AO32x1_ASAP7_75t_SL _06454_ (.A1(net1937),
    .A2(_01484_),
    .A3(net467),
    .B1(_02945_),
    .B2(net345),
    .Y(_02946_));
 AO32x1_ASAP7_75t_SL _06455_ (.A1(net493),
    .A2(_02946_),
    .A3(_02946_),
    .B1(net974),
    .B2(_02852_),
    .Y(_02947_));
 INVx1_ASAP7_75t_R _06456_ (.A(_00571_),
    .Y(_02948_));
 AO32x1_ASAP7_75t_SL _06457_ (.A1(net1937),
    .A2(_01485_),
    .A3(net467),
    .B1(_02948_),
    .B2(net345),
    .Y(_02949_));
 AO32x1_ASAP7_75t_SL _06458_ (.A1(net491),
    .A2(_02949_),
    .A3(_02949_),
    .B1(net975),
    .B2(net495),
    .Y(_02950_));
 INVx1_ASAP7_75t_R _06459_ (.A(_00572_),
    .Y(_02951_));
 AO32x1_ASAP7_75t_SL _06460_ (.A1(net1937),
    .A2(_01486_),
    .A3(net467),
    .B1(_02951_),
    .B2(net345),
    .Y(_02952_));
 AO32x1_ASAP7_75t_SL _06461_ (.A1(net493),
    .A2(_02952_),
    .A3(_02952_),
    .B1(net976),
    .B2(_02852_),
    .Y(_02953_));
 INVx1_ASAP7_75t_R _06462_ (.A(_00573_),
    .Y(_02954_));
 AO32x1_ASAP7_75t_SL _06463_ (.A1(net1937),
    .A2(_01487_),
    .A3(net555),
    .B1(_02954_),
    .B2(net345),
    .Y(_02955_));
 AO32x1_ASAP7_75t_SL _06464_ (.A1(net491),
    .A2(_02955_),
    .A3(_02955_),
    .B1(net977),
    .B2(net495),
    .Y(_02956_));
 INVx1_ASAP7_75t_R _06465_ (.A(_00574_),
    .Y(_02957_));
 AO32x1_ASAP7_75t_SL _06466_ (.A1(net1937),
    .A2(_01488_),
    .A3(net555),
    .B1(_02957_),
    .B2(net345),
    .Y(_02958_));
 AO32x1_ASAP7_75t_SL _06467_ (.A1(net491),
    .A2(_02958_),
    .A3(_02958_),
    .B1(net978),
    .B2(net495),
    .Y(_02959_));
 INVx1_ASAP7_75t_R _06468_ (.A(_00575_),
    .Y(_02960_));
 AO32x1_ASAP7_75t_SL _06469_ (.A1(net1937),
    .A2(_01489_),
    .A3(net555),
    .B1(_02960_),
    .B2(net345),
    .Y(_02961_));
 AO32x1_ASAP7_75t_SL _06470_ (.A1(net491),
    .A2(_02961_),
    .A3(_02961_),
    .B1(net979),
    .B2(net495),
    .Y(_02962_));
 INVx1_ASAP7_75t_R _06471_ (.A(_00576_),
    .Y(_02963_));
 AO32x1_ASAP7_75t_SL _06472_ (.A1(net1937),
    .A2(_01490_),
    .A3(net555),
    .B1(_02963_),
    .B2(net345),
    .Y(_02964_));
 AO32x1_ASAP7_75t_SL _06473_ (.A1(net493),
    .A2(_02964_),
    .A3(_02964_),
    .B1(net980),
    .B2(_02852_),
    .Y(_02965_));
 INVx1_ASAP7_75t_R _06474_ (.A(_00577_),
    .Y(_02966_));
 AO32x1_ASAP7_75t_SL _06475_ (.A1(net1937),
    .A2(_01491_),
    .A3(net467),
    .B1(_02966_),
    .B2(net345),
    .Y(_02967_));
 AO32x1_ASAP7_75t_SL _06476_ (.A1(net493),
    .A2(_02967_),
    .A3(_02967_),
    .B1(net981),
    .B2(_02852_),
    .Y(_02968_));
 INVx1_ASAP7_75t_R _06477_ (.A(_00578_),
    .Y(_02969_));
 AO32x1_ASAP7_75t_SL _06478_ (.A1(net1937),
    .A2(_01492_),
    .A3(net555),
    .B1(_02969_),
    .B2(net345),
    .Y(_02970_));
 AO32x1_ASAP7_75t_SL _06479_ (.A1(net493),
    .A2(_02970_),
    .A3(_02970_),
    .B1(net982),
    .B2(_02852_),
    .Y(_02971_));
 INVx1_ASAP7_75t_R _06480_ (.A(_00579_),
    .Y(_02972_));
 AO32x1_ASAP7_75t_SL _06481_ (.A1(net1937),
    .A2(_01493_),
    .A3(net555),
    .B1(_02972_),
    .B2(net345),
    .Y(_02973_));
 AO32x1_ASAP7_75t_SL _06482_ (.A1(net493),
    .A2(_02973_),
    .A3(_02973_),
    .B1(net983),
    .B2(_02852_),
    .Y(_02974_));
 INVx1_ASAP7_75t_R _06483_ (.A(_00580_),
    .Y(_02975_));
 AO32x1_ASAP7_75t_L _06484_ (.A1(net1937),
    .A2(_01494_),
    .A3(net475),
    .B1(_02975_),
    .B2(_02855_),
    .Y(_02976_));
 AO32x1_ASAP7_75t_L _06485_ (.A1(net493),
    .A2(_02976_),
    .A3(_02976_),
    .B1(net985),
    .B2(_02852_),
    .Y(_02977_));
 INVx1_ASAP7_75t_R _06486_ (.A(_00581_),
    .Y(_02978_));
 AO32x1_ASAP7_75t_SL _06487_ (.A1(net1937),
    .A2(_01495_),
    .A3(net475),
    .B1(_02978_),
    .B2(_02855_),
    .Y(_02979_));
 AO32x1_ASAP7_75t_SL _06488_ (.A1(net493),
    .A2(_02979_),
    .A3(_02979_),
    .B1(net986),
    .B2(_02852_),
    .Y(_02980_));
 INVx1_ASAP7_75t_R _06489_ (.A(_00582_),
    .Y(_02981_));
 AO32x1_ASAP7_75t_L _06490_ (.A1(net1937),
    .A2(_01496_),
    .A3(net475),
    .B1(_02981_),
    .B2(_02855_),
    .Y(_02982_));
 AO32x1_ASAP7_75t_L _06491_ (.A1(net493),
    .A2(_02982_),
    .A3(_02982_),
    .B1(net987),
    .B2(_02852_),
    .Y(_02983_));
 INVx1_ASAP7_75t_R _06492_ (.A(_00583_),
    .Y(_02984_));
 AO32x1_ASAP7_75t_L _06493_ (.A1(_02853_),
    .A2(_01497_),
    .A3(net475),
    .B1(_02984_),
    .B2(_02855_),
    .Y(_02985_));
 AO32x1_ASAP7_75t_L _06494_ (.A1(net493),
    .A2(_02985_),
    .A3(_02985_),
    .B1(net988),
    .B2(_02852_),
    .Y(_02986_));
 INVx1_ASAP7_75t_R _06495_ (.A(_00584_),
    .Y(_02987_));
 AO32x1_ASAP7_75t_L _06496_ (.A1(_02853_),
    .A2(_01498_),
    .A3(net475),
    .B1(_02987_),
    .B2(_02855_),
    .Y(_02988_));
 AO32x1_ASAP7_75t_L _06497_ (.A1(net493),
    .A2(_02988_),
    .A3(_02988_),
    .B1(net989),
    .B2(_02852_),
    .Y(_02989_));
 INVx1_ASAP7_75t_R _06498_ (.A(_00585_),
    .Y(_02990_));
 AO32x1_ASAP7_75t_L _06499_ (.A1(_02853_),
    .A2(_01499_),
    .A3(net475),
    .B1(_02990_),
    .B2(_02855_),
    .Y(_02991_));
 AO32x1_ASAP7_75t_L _06500_ (.A1(net493),
    .A2(_02991_),
    .A3(_02991_),
    .B1(net990),
    .B2(_02852_),
    .Y(_02992_));
 INVx1_ASAP7_75t_R _06501_ (.A(_00586_),
    .Y(_02993_));
 AO32x1_ASAP7_75t_L _06502_ (.A1(_02853_),
    .A2(_01500_),
    .A3(net475),
    .B1(_02993_),
    .B2(_02855_),
    .Y(_02994_));
 AO32x1_ASAP7_75t_SL _06503_ (.A1(net493),
    .A2(_02994_),
    .A3(_02994_),
    .B1(net991),
    .B2(_02852_),
    .Y(_02995_));
 INVx1_ASAP7_75t_R _06504_ (.A(_00587_),
    .Y(_02996_));
 AO32x1_ASAP7_75t_L _06505_ (.A1(net1937),
    .A2(_01501_),
    .A3(net475),
    .B1(_02996_),
    .B2(_02855_),
    .Y(_02997_));
 AO32x1_ASAP7_75t_L _06506_ (.A1(net493),
    .A2(_02997_),
    .A3(_02997_),
    .B1(net992),
    .B2(_02852_),
    .Y(_02998_));
 INVx1_ASAP7_75t_R _06507_ (.A(_00588_),
    .Y(_02999_));
 AO32x1_ASAP7_75t_SL _06508_ (.A1(net1937),
    .A2(_01502_),
    .A3(net555),
    .B1(_02999_),
    .B2(net345),
    .Y(_03000_));
 AO32x1_ASAP7_75t_SL _06509_ (.A1(net493),
    .A2(_03000_),
    .A3(_03000_),
    .B1(net993),
    .B2(_02852_),
    .Y(_03001_));
 INVx1_ASAP7_75t_R _06510_ (.A(_00589_),
    .Y(_03002_));
 AO32x1_ASAP7_75t_R _06511_ (.A1(_02853_),
    .A2(_01503_),
    .A3(net475),
    .B1(_03002_),
    .B2(_02855_),
    .Y(_03003_));
 AO32x1_ASAP7_75t_SL _06512_ (.A1(net493),
    .A2(_03003_),
    .A3(_03003_),
    .B1(net994),
    .B2(_02852_),
    .Y(_03004_));
 INVx1_ASAP7_75t_R _06513_ (.A(_00590_),
    .Y(_03005_));
 AO32x1_ASAP7_75t_L _06514_ (.A1(_02853_),
    .A2(_01504_),
    .A3(net475),
    .B1(_03005_),
    .B2(_02855_),
    .Y(_03006_));
 AO32x1_ASAP7_75t_L _06515_ (.A1(net493),
    .A2(_03006_),
    .A3(_03006_),
    .B1(net996),
    .B2(_02852_),
    .Y(_03007_));
 INVx1_ASAP7_75t_R _06516_ (.A(_00591_),
    .Y(_03008_));
 AO32x1_ASAP7_75t_L _06517_ (.A1(_02853_),
    .A2(_01505_),
    .A3(net475),
    .B1(_03008_),
    .B2(_02855_),
    .Y(_03009_));
 AO32x1_ASAP7_75t_SL _06518_ (.A1(net493),
    .A2(_03009_),
    .A3(_03009_),
    .B1(net997),
    .B2(_02852_),
    .Y(_03010_));
 INVx1_ASAP7_75t_R _06519_ (.A(_00592_),
    .Y(_03011_));
 AO32x1_ASAP7_75t_L _06520_ (.A1(_02853_),
    .A2(_01506_),
    .A3(net475),
    .B1(_03011_),
    .B2(net347),
    .Y(_03012_));
 AO32x1_ASAP7_75t_L _06521_ (.A1(net493),
    .A2(_03012_),
    .A3(_03012_),
    .B1(net998),
    .B2(_02852_),
    .Y(_03013_));
 INVx1_ASAP7_75t_R _06522_ (.A(_00593_),
    .Y(_03014_));
 AO32x1_ASAP7_75t_L _06523_ (.A1(_02853_),
    .A2(_01507_),
    .A3(net475),
    .B1(_03014_),
    .B2(_02855_),
    .Y(_03015_));
 AO32x1_ASAP7_75t_L _06524_ (.A1(net493),
    .A2(_03015_),
    .A3(_03015_),
    .B1(net999),
    .B2(_02852_),
    .Y(_03016_));
 INVx1_ASAP7_75t_R _06525_ (.A(_00594_),
    .Y(_03017_));
 AO32x1_ASAP7_75t_L _06526_ (.A1(_02853_),
    .A2(_01508_),
    .A3(net475),
    .B1(_03017_),
    .B2(net347),
    .Y(_03018_));
 AO32x1_ASAP7_75t_L _06527_ (.A1(net492),
    .A2(_03018_),
    .A3(_03018_),
    .B1(net1000),
    .B2(net494),
    .Y(_03019_));
 INVx1_ASAP7_75t_R _06528_ (.A(_00595_),
    .Y(_03020_));
 AO32x1_ASAP7_75t_L _06529_ (.A1(_02853_),
    .A2(_01509_),
    .A3(net475),
    .B1(_03020_),
    .B2(net347),
    .Y(_03021_));
 AO32x1_ASAP7_75t_L _06530_ (.A1(net492),
    .A2(_03021_),
    .A3(_03021_),
    .B1(net1001),
    .B2(net494),
    .Y(_03022_));
 INVx1_ASAP7_75t_R _06531_ (.A(_00596_),
    .Y(_03023_));
 AO32x1_ASAP7_75t_L _06532_ (.A1(_02853_),
    .A2(_01510_),
    .A3(net607),
    .B1(_03023_),
    .B2(net347),
    .Y(_03024_));
 AO32x1_ASAP7_75t_L _06533_ (.A1(net493),
    .A2(_03024_),
    .A3(_03024_),
    .B1(net1002),
    .B2(_02852_),
    .Y(_03025_));
 INVx1_ASAP7_75t_R _06534_ (.A(_00597_),
    .Y(_03026_));
 AO32x1_ASAP7_75t_SL _06535_ (.A1(_02853_),
    .A2(_01511_),
    .A3(net466),
    .B1(_03026_),
    .B2(net347),
    .Y(_03027_));
 AO32x1_ASAP7_75t_SL _06536_ (.A1(net493),
    .A2(_03027_),
    .A3(_03027_),
    .B1(net1003),
    .B2(_02852_),
    .Y(_03028_));
 INVx1_ASAP7_75t_R _06537_ (.A(_00598_),
    .Y(_03029_));
 AO32x1_ASAP7_75t_L _06538_ (.A1(_02853_),
    .A2(_01512_),
    .A3(net607),
    .B1(_03029_),
    .B2(net347),
    .Y(_03030_));
 AO32x1_ASAP7_75t_L _06539_ (.A1(net492),
    .A2(_03030_),
    .A3(_03030_),
    .B1(net1004),
    .B2(net494),
    .Y(_03031_));
 INVx1_ASAP7_75t_R _06540_ (.A(_00599_),
    .Y(_03032_));
 AO32x1_ASAP7_75t_SL _06541_ (.A1(_02853_),
    .A2(_01513_),
    .A3(net466),
    .B1(_03032_),
    .B2(net347),
    .Y(_03033_));
 AO32x1_ASAP7_75t_SL _06542_ (.A1(net493),
    .A2(_03033_),
    .A3(_03033_),
    .B1(net1005),
    .B2(_02852_),
    .Y(_03034_));
 INVx1_ASAP7_75t_R _06543_ (.A(_00600_),
    .Y(_03035_));
 AO32x1_ASAP7_75t_SL _06544_ (.A1(_02853_),
    .A2(_01514_),
    .A3(net466),
    .B1(_03035_),
    .B2(net347),
    .Y(_03036_));
 AO32x1_ASAP7_75t_SL _06545_ (.A1(net492),
    .A2(_03036_),
    .A3(_03036_),
    .B1(net1007),
    .B2(net494),
    .Y(_03037_));
 INVx1_ASAP7_75t_R _06546_ (.A(_00601_),
    .Y(_03038_));
 AO32x1_ASAP7_75t_L _06547_ (.A1(_02853_),
    .A2(_01515_),
    .A3(net607),
    .B1(_03038_),
    .B2(net347),
    .Y(_03039_));
 AO32x1_ASAP7_75t_L _06548_ (.A1(net493),
    .A2(_03039_),
    .A3(_03039_),
    .B1(net1008),
    .B2(_02852_),
    .Y(_03040_));
 INVx1_ASAP7_75t_R _06549_ (.A(_00602_),
    .Y(_03041_));
 AO32x1_ASAP7_75t_L _06550_ (.A1(_02853_),
    .A2(_01516_),
    .A3(net607),
    .B1(_03041_),
    .B2(net347),
    .Y(_03042_));
 AO32x1_ASAP7_75t_L _06551_ (.A1(net493),
    .A2(_03042_),
    .A3(_03042_),
    .B1(net1009),
    .B2(_02852_),
    .Y(_03043_));
 INVx1_ASAP7_75t_R _06552_ (.A(_00603_),
    .Y(_03044_));
 AO32x1_ASAP7_75t_SL _06553_ (.A1(_02853_),
    .A2(_01517_),
    .A3(net466),
    .B1(_03044_),
    .B2(net347),
    .Y(_03045_));
 AO32x1_ASAP7_75t_SL _06554_ (.A1(net492),
    .A2(_03045_),
    .A3(_03045_),
    .B1(net1010),
    .B2(net494),
    .Y(_03046_));
 INVx1_ASAP7_75t_R _06555_ (.A(_00604_),
    .Y(_03047_));
 AO32x1_ASAP7_75t_SL _06556_ (.A1(_02853_),
    .A2(_01518_),
    .A3(net468),
    .B1(_03047_),
    .B2(net347),
    .Y(_03048_));
 AO32x1_ASAP7_75t_SL _06557_ (.A1(net492),
    .A2(_03048_),
    .A3(_03048_),
    .B1(net1011),
    .B2(net494),
    .Y(_03049_));
 INVx1_ASAP7_75t_R _06558_ (.A(_00605_),
    .Y(_03050_));
 AO32x1_ASAP7_75t_SL _06559_ (.A1(_02853_),
    .A2(_01519_),
    .A3(net468),
    .B1(_03050_),
    .B2(net347),
    .Y(_03051_));
 AO32x1_ASAP7_75t_SL _06560_ (.A1(net493),
    .A2(_03051_),
    .A3(_03051_),
    .B1(net1012),
    .B2(_02852_),
    .Y(_03052_));
 INVx1_ASAP7_75t_R _06561_ (.A(_00606_),
    .Y(_03053_));
 AO32x1_ASAP7_75t_SL _06562_ (.A1(_02853_),
    .A2(_01520_),
    .A3(net607),
    .B1(_03053_),
    .B2(net347),
    .Y(_03054_));
 AO32x1_ASAP7_75t_SL _06563_ (.A1(net492),
    .A2(_03054_),
    .A3(_03054_),
    .B1(net1013),
    .B2(net494),
    .Y(_03055_));
 INVx1_ASAP7_75t_R _06564_ (.A(_00607_),
    .Y(_03056_));
 AO32x1_ASAP7_75t_SL _06565_ (.A1(_02853_),
    .A2(_01521_),
    .A3(net468),
    .B1(_03056_),
    .B2(net347),
    .Y(_03057_));
 AO32x1_ASAP7_75t_SL _06566_ (.A1(net493),
    .A2(_03057_),
    .A3(_03057_),
    .B1(net1014),
    .B2(_02852_),
    .Y(_03058_));
 INVx1_ASAP7_75t_R _06567_ (.A(_00608_),
    .Y(_03059_));
 AO32x1_ASAP7_75t_SL _06568_ (.A1(_02853_),
    .A2(_01522_),
    .A3(net468),
    .B1(_03059_),
    .B2(net347),
    .Y(_03060_));
 AO32x1_ASAP7_75t_SL _06569_ (.A1(net492),
    .A2(_03060_),
    .A3(_03060_),
    .B1(net1015),
    .B2(net494),
    .Y(_03061_));
 INVx1_ASAP7_75t_R _06570_ (.A(_00609_),
    .Y(_03062_));
 AO32x1_ASAP7_75t_SL _06571_ (.A1(_02853_),
    .A2(_01523_),
    .A3(net468),
    .B1(_03062_),
    .B2(net347),
    .Y(_03063_));
 AO32x1_ASAP7_75t_SL _06572_ (.A1(net492),
    .A2(_03063_),
    .A3(_03063_),
    .B1(net1016),
    .B2(net494),
    .Y(_03064_));
 INVx1_ASAP7_75t_R _06573_ (.A(_00610_),
    .Y(_03065_));
 AO32x1_ASAP7_75t_L _06574_ (.A1(_02853_),
    .A2(_01524_),
    .A3(net607),
    .B1(_03065_),
    .B2(net347),
    .Y(_03066_));
 AO32x1_ASAP7_75t_L _06575_ (.A1(net492),
    .A2(_03066_),
    .A3(_03066_),
    .B1(net1018),
    .B2(net494),
    .Y(_03067_));
 INVx1_ASAP7_75t_R _06576_ (.A(_00611_),
    .Y(_03068_));
 AO32x1_ASAP7_75t_SL _06577_ (.A1(_02853_),
    .A2(_01525_),
    .A3(net468),
    .B1(_03068_),
    .B2(net347),
    .Y(_03069_));
 AO32x1_ASAP7_75t_SL _06578_ (.A1(net492),
    .A2(_03069_),
    .A3(_03069_),
    .B1(net1019),
    .B2(net494),
    .Y(_03070_));
 INVx1_ASAP7_75t_R _06579_ (.A(_00612_),
    .Y(_03071_));
 AO32x1_ASAP7_75t_L _06580_ (.A1(_02853_),
    .A2(_01526_),
    .A3(net607),
    .B1(_03071_),
    .B2(net347),
    .Y(_03072_));
 AO32x1_ASAP7_75t_L _06581_ (.A1(net492),
    .A2(_03072_),
    .A3(_03072_),
    .B1(net1020),
    .B2(net494),
    .Y(_03073_));
 INVx1_ASAP7_75t_R _06582_ (.A(_00613_),
    .Y(_03074_));
 AO32x1_ASAP7_75t_L _06583_ (.A1(_02853_),
    .A2(_01527_),
    .A3(net607),
    .B1(_03074_),
    .B2(net347),
    .Y(_03075_));
 AO32x1_ASAP7_75t_L _06584_ (.A1(net492),
    .A2(_03075_),
    .A3(_03075_),
    .B1(net1021),
    .B2(net494),
    .Y(_03076_));
 INVx1_ASAP7_75t_R _06585_ (.A(_00614_),
    .Y(_03077_));
 AO32x1_ASAP7_75t_SL _06586_ (.A1(_02853_),
    .A2(_01528_),
    .A3(net468),
    .B1(_03077_),
    .B2(net347),
    .Y(_03078_));
 AO32x1_ASAP7_75t_SL _06587_ (.A1(net492),
    .A2(_03078_),
    .A3(_03078_),
    .B1(net1022),
    .B2(net494),
    .Y(_03079_));
 INVx1_ASAP7_75t_R _06588_ (.A(_00615_),
    .Y(_03080_));
 AO32x1_ASAP7_75t_SL _06589_ (.A1(_02853_),
    .A2(_01529_),
    .A3(net468),
    .B1(_03080_),
    .B2(net347),
    .Y(_03081_));
 AO32x1_ASAP7_75t_SL _06590_ (.A1(net492),
    .A2(_03081_),
    .A3(_03081_),
    .B1(net1023),
    .B2(net494),
    .Y(_03082_));
 INVx1_ASAP7_75t_R _06591_ (.A(_00616_),
    .Y(_03083_));
 AO32x1_ASAP7_75t_SL _06592_ (.A1(_02853_),
    .A2(_01530_),
    .A3(net468),
    .B1(_03083_),
    .B2(net347),
    .Y(_03084_));
 AO32x1_ASAP7_75t_SL _06593_ (.A1(net492),
    .A2(_03084_),
    .A3(_03084_),
    .B1(net1024),
    .B2(net494),
    .Y(_03085_));
 INVx1_ASAP7_75t_R _06594_ (.A(_00617_),
    .Y(_03086_));
 AO32x1_ASAP7_75t_SL _06595_ (.A1(_02853_),
    .A2(_01531_),
    .A3(net468),
    .B1(_03086_),
    .B2(net347),
    .Y(_03087_));
 AO32x1_ASAP7_75t_SL _06596_ (.A1(net492),
    .A2(_03087_),
    .A3(_03087_),
    .B1(net1025),
    .B2(net494),
    .Y(_03088_));
 INVx1_ASAP7_75t_R _06597_ (.A(_00618_),
    .Y(_03089_));
 AO32x1_ASAP7_75t_SL _06598_ (.A1(_02853_),
    .A2(_01532_),
    .A3(net468),
    .B1(_03089_),
    .B2(net347),
    .Y(_03090_));
 AO32x1_ASAP7_75t_SL _06599_ (.A1(net492),
    .A2(_03090_),
    .A3(_03090_),
    .B1(net1026),
    .B2(net494),
    .Y(_03091_));
 INVx1_ASAP7_75t_R _06600_ (.A(_00619_),
    .Y(_03092_));
 AO32x1_ASAP7_75t_R _06601_ (.A1(_02853_),
    .A2(_01533_),
    .A3(net468),
    .B1(_03092_),
    .B2(net347),
    .Y(_03093_));
 AO32x1_ASAP7_75t_L _06602_ (.A1(net492),
    .A2(_03093_),
    .A3(_03093_),
    .B1(net1027),
    .B2(net494),
    .Y(_03094_));
 INVx1_ASAP7_75t_R _06603_ (.A(_00620_),
    .Y(_03095_));
 AO32x1_ASAP7_75t_L _06604_ (.A1(_02853_),
    .A2(_01534_),
    .A3(net468),
    .B1(_03095_),
    .B2(net347),
    .Y(_03096_));
 AO32x1_ASAP7_75t_L _06605_ (.A1(net492),
    .A2(_03096_),
    .A3(_03096_),
    .B1(net1029),
    .B2(net494),
    .Y(_03097_));
 INVx1_ASAP7_75t_R _06606_ (.A(_00621_),
    .Y(_03098_));
 AO32x1_ASAP7_75t_L _06607_ (.A1(_02853_),
    .A2(_01535_),
    .A3(net468),
    .B1(_03098_),
    .B2(net347),
    .Y(_03099_));
 AO32x1_ASAP7_75t_L _06608_ (.A1(net492),
    .A2(_03099_),
    .A3(_03099_),
    .B1(net1030),
    .B2(net494),
    .Y(_03100_));
 INVx1_ASAP7_75t_R _06609_ (.A(_00622_),
    .Y(_03101_));
 AO32x1_ASAP7_75t_R _06610_ (.A1(_02853_),
    .A2(_01536_),
    .A3(net468),
    .B1(_03101_),
    .B2(net347),
    .Y(_03102_));
 AO32x1_ASAP7_75t_L _06611_ (.A1(net492),
    .A2(_03102_),
    .A3(_03102_),
    .B1(net1031),
    .B2(net494),
    .Y(_03103_));
 INVx1_ASAP7_75t_R _06612_ (.A(_00623_),
    .Y(_03104_));
 AO32x1_ASAP7_75t_SL _06613_ (.A1(_02853_),
    .A2(_01537_),
    .A3(net607),
    .B1(_03104_),
    .B2(net347),
    .Y(_03105_));
 AO32x1_ASAP7_75t_SL _06614_ (.A1(net492),
    .A2(_03105_),
    .A3(_03105_),
    .B1(net1032),
    .B2(net494),
    .Y(_03106_));
 INVx1_ASAP7_75t_R _06615_ (.A(_00624_),
    .Y(_03107_));
 AO32x1_ASAP7_75t_R _06616_ (.A1(_02853_),
    .A2(_01538_),
    .A3(net607),
    .B1(_03107_),
    .B2(net347),
    .Y(_03108_));
 AO32x1_ASAP7_75t_L _06617_ (.A1(net492),
    .A2(_03108_),
    .A3(_03108_),
    .B1(net1033),
    .B2(net494),
    .Y(_03109_));
 INVx1_ASAP7_75t_R _06618_ (.A(_00625_),
    .Y(_03110_));
 AO32x1_ASAP7_75t_R _06619_ (.A1(_02853_),
    .A2(_01539_),
    .A3(net607),
    .B1(_03110_),
    .B2(net347),
    .Y(_03111_));
 AO32x1_ASAP7_75t_L _06620_ (.A1(net492),
    .A2(_03111_),
    .A3(_03111_),
    .B1(net1034),
    .B2(net494),
    .Y(_03112_));
 INVx1_ASAP7_75t_R _06621_ (.A(_00626_),
    .Y(_03113_));
 AO32x1_ASAP7_75t_R _06622_ (.A1(_02853_),
    .A2(_01540_),
    .A3(net607),
    .B1(_03113_),
    .B2(net347),
    .Y(_03114_));
 AO32x1_ASAP7_75t_L _06623_ (.A1(net492),
    .A2(_03114_),
    .A3(_03114_),
    .B1(net1035),
    .B2(net494),
    .Y(_03115_));
 INVx1_ASAP7_75t_R _06624_ (.A(_00627_),
    .Y(_03116_));
 AO32x1_ASAP7_75t_R _06625_ (.A1(_02853_),
    .A2(_01541_),
    .A3(net607),
    .B1(_03116_),
    .B2(net347),
    .Y(_03117_));
 AO32x1_ASAP7_75t_SL _06626_ (.A1(net492),
    .A2(_03117_),
    .A3(_03117_),
    .B1(net1036),
    .B2(net494),
    .Y(_03118_));
 INVx1_ASAP7_75t_R _06627_ (.A(_00628_),
    .Y(_03119_));
 AO32x1_ASAP7_75t_SL _06628_ (.A1(_02853_),
    .A2(_01542_),
    .A3(net607),
    .B1(_03119_),
    .B2(net347),
    .Y(_03120_));
 AO32x1_ASAP7_75t_SL _06629_ (.A1(net492),
    .A2(_03120_),
    .A3(_03120_),
    .B1(net1037),
    .B2(net494),
    .Y(_03121_));
 INVx1_ASAP7_75t_R _06630_ (.A(_00629_),
    .Y(_03122_));
 AO32x1_ASAP7_75t_L _06631_ (.A1(_02853_),
    .A2(_01543_),
    .A3(net475),
    .B1(_03122_),
    .B2(_02855_),
    .Y(_03123_));
 AO32x1_ASAP7_75t_L _06632_ (.A1(net492),
    .A2(_03123_),
    .A3(_03123_),
    .B1(net1038),
    .B2(net494),
    .Y(_03124_));
 INVx1_ASAP7_75t_R _06633_ (.A(_00630_),
    .Y(_03125_));
 AO32x1_ASAP7_75t_L _06634_ (.A1(_02853_),
    .A2(_01544_),
    .A3(net475),
    .B1(_03125_),
    .B2(_02855_),
    .Y(_03126_));
 AO32x1_ASAP7_75t_SL _06635_ (.A1(net492),
    .A2(_03126_),
    .A3(_03126_),
    .B1(net1040),
    .B2(net494),
    .Y(_03127_));
 INVx1_ASAP7_75t_R _06636_ (.A(_00631_),
    .Y(_03128_));
 AO32x1_ASAP7_75t_SL _06637_ (.A1(_02853_),
    .A2(_01545_),
    .A3(net475),
    .B1(_03128_),
    .B2(_02855_),
    .Y(_03129_));
 AO32x1_ASAP7_75t_SL _06638_ (.A1(net492),
    .A2(_03129_),
    .A3(_03129_),
    .B1(net1041),
    .B2(net494),
    .Y(_03130_));
 INVx1_ASAP7_75t_R _06639_ (.A(_00632_),
    .Y(_03131_));
 AO32x1_ASAP7_75t_R _06640_ (.A1(_02853_),
    .A2(_01546_),
    .A3(net475),
    .B1(_03131_),
    .B2(net347),
    .Y(_03132_));
 AO32x1_ASAP7_75t_SL _06641_ (.A1(net492),
    .A2(_03132_),
    .A3(_03132_),
    .B1(net1042),
    .B2(net494),
    .Y(_03133_));
 INVx1_ASAP7_75t_R _06642_ (.A(_00633_),
    .Y(_03134_));
 AO32x1_ASAP7_75t_L _06643_ (.A1(_02853_),
    .A2(_01547_),
    .A3(net475),
    .B1(_03134_),
    .B2(_02855_),
    .Y(_03135_));
 AO32x1_ASAP7_75t_L _06644_ (.A1(net492),
    .A2(_03135_),
    .A3(_03135_),
    .B1(net1043),
    .B2(net494),
    .Y(_03136_));
 INVx1_ASAP7_75t_R _06645_ (.A(_00634_),
    .Y(_03137_));
 AO32x1_ASAP7_75t_SL _06646_ (.A1(_02853_),
    .A2(_01548_),
    .A3(net607),
    .B1(_03137_),
    .B2(net347),
    .Y(_03138_));
 AO32x1_ASAP7_75t_SL _06647_ (.A1(net492),
    .A2(_03138_),
    .A3(_03138_),
    .B1(net1044),
    .B2(net494),
    .Y(_03139_));
 INVx1_ASAP7_75t_R _06648_ (.A(_00635_),
    .Y(_03140_));
 AO32x1_ASAP7_75t_L _06649_ (.A1(_02853_),
    .A2(_01549_),
    .A3(net475),
    .B1(_03140_),
    .B2(_02855_),
    .Y(_03141_));
 AO32x1_ASAP7_75t_SL _06650_ (.A1(net492),
    .A2(_03141_),
    .A3(_03141_),
    .B1(net1045),
    .B2(net494),
    .Y(_03142_));
 INVx1_ASAP7_75t_R _06651_ (.A(_00636_),
    .Y(_03143_));
 AO32x1_ASAP7_75t_R _06652_ (.A1(_02853_),
    .A2(_01550_),
    .A3(net475),
    .B1(_03143_),
    .B2(net347),
    .Y(_03144_));
 AO32x1_ASAP7_75t_SL _06653_ (.A1(net492),
    .A2(_03144_),
    .A3(_03144_),
    .B1(net1046),
    .B2(net494),
    .Y(_03145_));
 INVx1_ASAP7_75t_R _06654_ (.A(_00637_),
    .Y(_03146_));
 AO32x1_ASAP7_75t_R _06655_ (.A1(_02853_),
    .A2(_01551_),
    .A3(net607),
    .B1(_03146_),
    .B2(net347),
    .Y(_03147_));
 AO32x1_ASAP7_75t_L _06656_ (.A1(net492),
    .A2(_03147_),
    .A3(_03147_),
    .B1(net1047),
    .B2(net494),
    .Y(_03148_));
 INVx1_ASAP7_75t_R _06657_ (.A(_00638_),
    .Y(_03149_));
 AO32x1_ASAP7_75t_L _06658_ (.A1(_02853_),
    .A2(_01552_),
    .A3(net475),
    .B1(_03149_),
    .B2(net347),
    .Y(_03150_));
 AO32x1_ASAP7_75t_L _06659_ (.A1(net492),
    .A2(_03150_),
    .A3(_03150_),
    .B1(net1048),
    .B2(net494),
    .Y(_03151_));
 INVx1_ASAP7_75t_R _06660_ (.A(_00639_),
    .Y(_03152_));
 AO32x1_ASAP7_75t_R _06661_ (.A1(_02853_),
    .A2(_01553_),
    .A3(net475),
    .B1(_03152_),
    .B2(_02855_),
    .Y(_03153_));
 AO32x1_ASAP7_75t_L _06662_ (.A1(net492),
    .A2(_03153_),
    .A3(_03153_),
    .B1(net1049),
    .B2(net494),
    .Y(_03154_));
 INVx1_ASAP7_75t_R _06663_ (.A(_00640_),
    .Y(_03155_));
 AO32x1_ASAP7_75t_SL _06664_ (.A1(net1937),
    .A2(_01554_),
    .A3(net555),
    .B1(_03155_),
    .B2(net345),
    .Y(_03156_));
 AO32x1_ASAP7_75t_SL _06665_ (.A1(net491),
    .A2(_03156_),
    .A3(_03156_),
    .B1(net936),
    .B2(net495),
    .Y(_03157_));
 INVx1_ASAP7_75t_R _06666_ (.A(_00641_),
    .Y(_03158_));
 AO32x1_ASAP7_75t_SL _06667_ (.A1(net1937),
    .A2(_01555_),
    .A3(net470),
    .B1(_03158_),
    .B2(net345),
    .Y(_03159_));
 AO32x1_ASAP7_75t_SL _06668_ (.A1(net491),
    .A2(_03159_),
    .A3(_03159_),
    .B1(net937),
    .B2(net495),
    .Y(_03160_));
 INVx1_ASAP7_75t_R _06669_ (.A(_00642_),
    .Y(_03161_));
 AO32x1_ASAP7_75t_SL _06670_ (.A1(net1937),
    .A2(_01556_),
    .A3(net608),
    .B1(_03161_),
    .B2(net345),
    .Y(_03162_));
 AO32x1_ASAP7_75t_SL _06671_ (.A1(net491),
    .A2(_03162_),
    .A3(_03162_),
    .B1(net938),
    .B2(net495),
    .Y(_03163_));
 INVx1_ASAP7_75t_R _06672_ (.A(_00643_),
    .Y(_03164_));
 AO32x1_ASAP7_75t_SL _06673_ (.A1(net1937),
    .A2(_01557_),
    .A3(net555),
    .B1(_03164_),
    .B2(net345),
    .Y(_03165_));
 AO32x1_ASAP7_75t_SL _06674_ (.A1(net491),
    .A2(_03165_),
    .A3(_03165_),
    .B1(net939),
    .B2(net495),
    .Y(_03166_));
 INVx1_ASAP7_75t_R _06675_ (.A(_00644_),
    .Y(_03167_));
 AO32x1_ASAP7_75t_SL _06676_ (.A1(net1937),
    .A2(_01558_),
    .A3(net555),
    .B1(_03167_),
    .B2(net345),
    .Y(_03168_));
 AO32x1_ASAP7_75t_SL _06677_ (.A1(net491),
    .A2(_03168_),
    .A3(_03168_),
    .B1(net940),
    .B2(net495),
    .Y(_03169_));
 INVx1_ASAP7_75t_R _06678_ (.A(_00645_),
    .Y(_03170_));
 AO32x1_ASAP7_75t_SL _06679_ (.A1(net1937),
    .A2(_01559_),
    .A3(net608),
    .B1(_03170_),
    .B2(net345),
    .Y(_03171_));
 AO32x1_ASAP7_75t_SL _06680_ (.A1(net491),
    .A2(_03171_),
    .A3(_03171_),
    .B1(net941),
    .B2(net495),
    .Y(_03172_));
 INVx1_ASAP7_75t_R _06681_ (.A(_00646_),
    .Y(_03173_));
 AO32x1_ASAP7_75t_SL _06682_ (.A1(net1937),
    .A2(_01560_),
    .A3(net555),
    .B1(_03173_),
    .B2(net345),
    .Y(_03174_));
 AO32x1_ASAP7_75t_SL _06683_ (.A1(net491),
    .A2(_03174_),
    .A3(_03174_),
    .B1(net942),
    .B2(net495),
    .Y(_03175_));
 INVx1_ASAP7_75t_R _06684_ (.A(_00647_),
    .Y(_03176_));
 AO32x1_ASAP7_75t_SL _06685_ (.A1(net1937),
    .A2(_01561_),
    .A3(net555),
    .B1(_03176_),
    .B2(net345),
    .Y(_03177_));
 AO32x1_ASAP7_75t_SL _06686_ (.A1(net491),
    .A2(_03177_),
    .A3(_03177_),
    .B1(net943),
    .B2(net495),
    .Y(_03178_));
 INVx1_ASAP7_75t_R _06687_ (.A(_00648_),
    .Y(_03179_));
 AO32x1_ASAP7_75t_SL _06688_ (.A1(net1937),
    .A2(_01562_),
    .A3(net555),
    .B1(_03179_),
    .B2(net345),
    .Y(_03180_));
 AO32x1_ASAP7_75t_SL _06689_ (.A1(net491),
    .A2(_03180_),
    .A3(_03180_),
    .B1(net944),
    .B2(net495),
    .Y(_03181_));
 INVx1_ASAP7_75t_R _06690_ (.A(_00649_),
    .Y(_03182_));
 AO32x1_ASAP7_75t_SL _06691_ (.A1(net1937),
    .A2(_01563_),
    .A3(net555),
    .B1(_03182_),
    .B2(net345),
    .Y(_03183_));
 AO32x1_ASAP7_75t_SL _06692_ (.A1(net491),
    .A2(_03183_),
    .A3(_03183_),
    .B1(net945),
    .B2(net495),
    .Y(_03184_));
 INVx1_ASAP7_75t_R _06693_ (.A(_00650_),
    .Y(_03185_));
 AO32x1_ASAP7_75t_SL _06694_ (.A1(net1937),
    .A2(_01564_),
    .A3(net555),
    .B1(_03185_),
    .B2(net345),
    .Y(_03186_));
 AO32x1_ASAP7_75t_SL _06695_ (.A1(net491),
    .A2(_03186_),
    .A3(_03186_),
    .B1(net947),
    .B2(net495),
    .Y(_03187_));
 INVx1_ASAP7_75t_R _06696_ (.A(_00651_),
    .Y(_03188_));
 AO32x1_ASAP7_75t_SL _06697_ (.A1(net1937),
    .A2(_01565_),
    .A3(net555),
    .B1(_03188_),
    .B2(net345),
    .Y(_03189_));
 AO32x1_ASAP7_75t_SL _06698_ (.A1(net491),
    .A2(_03189_),
    .A3(_03189_),
    .B1(net948),
    .B2(net495),
    .Y(_03190_));
 INVx1_ASAP7_75t_R _06699_ (.A(_00652_),
    .Y(_03191_));
 AO32x1_ASAP7_75t_SL _06700_ (.A1(net1937),
    .A2(_01566_),
    .A3(net555),
    .B1(_03191_),
    .B2(net345),
    .Y(_03192_));
 AO32x1_ASAP7_75t_SL _06701_ (.A1(net491),
    .A2(_03192_),
    .A3(_03192_),
    .B1(net949),
    .B2(net495),
    .Y(_03193_));
 INVx1_ASAP7_75t_R _06702_ (.A(_00653_),
    .Y(_03194_));
 AO32x1_ASAP7_75t_SL _06703_ (.A1(net1937),
    .A2(_01567_),
    .A3(net555),
    .B1(_03194_),
    .B2(net345),
    .Y(_03195_));
 AO32x1_ASAP7_75t_SL _06704_ (.A1(net491),
    .A2(_03195_),
    .A3(_03195_),
    .B1(net950),
    .B2(net495),
    .Y(_03196_));
 INVx1_ASAP7_75t_R _06705_ (.A(_00654_),
    .Y(_03197_));
 AO32x1_ASAP7_75t_SL _06706_ (.A1(net1937),
    .A2(_01568_),
    .A3(net555),
    .B1(_03197_),
    .B2(net345),
    .Y(_03198_));
 AO32x1_ASAP7_75t_SL _06707_ (.A1(net491),
    .A2(_03198_),
    .A3(_03198_),
    .B1(net951),
    .B2(net495),
    .Y(_03199_));
 INVx1_ASAP7_75t_R _06708_ (.A(_00655_),
    .Y(_03200_));
 AO32x1_ASAP7_75t_L _06709_ (.A1(net1937),
    .A2(_01569_),
    .A3(net555),
    .B1(_03200_),
    .B2(net345),
    .Y(_03201_));
 AO32x1_ASAP7_75t_SL _06710_ (.A1(net491),
    .A2(_03201_),
    .A3(_03201_),
    .B1(net952),
    .B2(net495),
    .Y(_03202_));
 AND2x2_ASAP7_75t_R _06711_ (.A(_02032_),
    .B(_02030_),
    .Y(_03203_));
 OR2x2_ASAP7_75t_R _06712_ (.A(_03203_),
    .B(net447),
    .Y(_03204_));
 INVx4_ASAP7_75t_R _06713_ (.A(_03204_),
    .Y(_03205_));
 AO32x1_ASAP7_75t_R _06714_ (.A1(net496),
    .A2(_01454_),
    .A3(net608),
    .B1(_02854_),
    .B2(_03205_),
    .Y(_03206_));
 AO32x1_ASAP7_75t_R _06715_ (.A1(net496),
    .A2(_01455_),
    .A3(net608),
    .B1(_02858_),
    .B2(_03205_),
    .Y(_03207_));
 AO32x1_ASAP7_75t_R _06716_ (.A1(net496),
    .A2(_01456_),
    .A3(net608),
    .B1(_02861_),
    .B2(_03205_),
    .Y(_03208_));
 AO32x1_ASAP7_75t_R _06717_ (.A1(net496),
    .A2(_01457_),
    .A3(net608),
    .B1(_02864_),
    .B2(_03205_),
    .Y(_03209_));
 AO32x1_ASAP7_75t_R _06718_ (.A1(net496),
    .A2(_01458_),
    .A3(net555),
    .B1(_02867_),
    .B2(_03205_),
    .Y(_03210_));
 AO32x1_ASAP7_75t_R _06719_ (.A1(net496),
    .A2(_01459_),
    .A3(net555),
    .B1(_02870_),
    .B2(_03205_),
    .Y(_03211_));
 AO32x1_ASAP7_75t_R _06720_ (.A1(net496),
    .A2(_01460_),
    .A3(net555),
    .B1(_02873_),
    .B2(_03205_),
    .Y(_03212_));
 AO32x1_ASAP7_75t_R _06721_ (.A1(net496),
    .A2(_01461_),
    .A3(net555),
    .B1(_02876_),
    .B2(_03205_),
    .Y(_03213_));
 AO32x1_ASAP7_75t_R _06722_ (.A1(net497),
    .A2(_01462_),
    .A3(net467),
    .B1(_02879_),
    .B2(net499),
    .Y(_03214_));
 AO32x1_ASAP7_75t_R _06723_ (.A1(net497),
    .A2(_01463_),
    .A3(net465),
    .B1(_02882_),
    .B2(net499),
    .Y(_03215_));
 AO32x1_ASAP7_75t_R _06724_ (.A1(net497),
    .A2(_01464_),
    .A3(net608),
    .B1(_02885_),
    .B2(net499),
    .Y(_03216_));
 AO32x1_ASAP7_75t_R _06725_ (.A1(net497),
    .A2(_01465_),
    .A3(net471),
    .B1(_02888_),
    .B2(net499),
    .Y(_03217_));
 AO32x1_ASAP7_75t_R _06726_ (.A1(net497),
    .A2(_01466_),
    .A3(net471),
    .B1(_02891_),
    .B2(net499),
    .Y(_03218_));
 AO32x1_ASAP7_75t_R _06727_ (.A1(net497),
    .A2(_01467_),
    .A3(net471),
    .B1(_02894_),
    .B2(net499),
    .Y(_03219_));
 AO32x1_ASAP7_75t_R _06728_ (.A1(net497),
    .A2(_01468_),
    .A3(net471),
    .B1(_02897_),
    .B2(net499),
    .Y(_03220_));
 AO32x1_ASAP7_75t_R _06729_ (.A1(net497),
    .A2(_01469_),
    .A3(net466),
    .B1(_02900_),
    .B2(net499),
    .Y(_03221_));
 AO32x1_ASAP7_75t_R _06730_ (.A1(net497),
    .A2(_01470_),
    .A3(net470),
    .B1(_02903_),
    .B2(net499),
    .Y(_03222_));
 AO32x1_ASAP7_75t_R _06731_ (.A1(net497),
    .A2(_01471_),
    .A3(net608),
    .B1(_02906_),
    .B2(net499),
    .Y(_03223_));
 AO32x1_ASAP7_75t_R _06732_ (.A1(net497),
    .A2(_01472_),
    .A3(net608),
    .B1(_02909_),
    .B2(net499),
    .Y(_03224_));
 AO32x1_ASAP7_75t_R _06733_ (.A1(net497),
    .A2(_01473_),
    .A3(net470),
    .B1(_02912_),
    .B2(net499),
    .Y(_03225_));
 AO32x1_ASAP7_75t_R _06734_ (.A1(net497),
    .A2(_01474_),
    .A3(net465),
    .B1(_02915_),
    .B2(net499),
    .Y(_03226_));
 AO32x1_ASAP7_75t_R _06735_ (.A1(net497),
    .A2(_01475_),
    .A3(net466),
    .B1(_02918_),
    .B2(net499),
    .Y(_03227_));
 AO32x1_ASAP7_75t_R _06736_ (.A1(net497),
    .A2(_01476_),
    .A3(net467),
    .B1(_02921_),
    .B2(net499),
    .Y(_03228_));
 AO32x1_ASAP7_75t_R _06737_ (.A1(net497),
    .A2(_01477_),
    .A3(net466),
    .B1(_02924_),
    .B2(net499),
    .Y(_03229_));
 AO32x1_ASAP7_75t_R _06738_ (.A1(net498),
    .A2(_01478_),
    .A3(net608),
    .B1(_02927_),
    .B2(net500),
    .Y(_03230_));
 AO32x1_ASAP7_75t_R _06739_ (.A1(net498),
    .A2(_01479_),
    .A3(net555),
    .B1(_02930_),
    .B2(net500),
    .Y(_03231_));
 AO32x1_ASAP7_75t_R _06740_ (.A1(net498),
    .A2(_01480_),
    .A3(net467),
    .B1(_02933_),
    .B2(net500),
    .Y(_03232_));
 AO32x1_ASAP7_75t_R _06741_ (.A1(net498),
    .A2(_01481_),
    .A3(net608),
    .B1(_02936_),
    .B2(net500),
    .Y(_03233_));
 AO32x1_ASAP7_75t_R _06742_ (.A1(net498),
    .A2(_01482_),
    .A3(net467),
    .B1(_02939_),
    .B2(net500),
    .Y(_03234_));
 AO32x1_ASAP7_75t_R _06743_ (.A1(net498),
    .A2(_01483_),
    .A3(net555),
    .B1(_02942_),
    .B2(net500),
    .Y(_03235_));
 AO32x1_ASAP7_75t_R _06744_ (.A1(net498),
    .A2(_01484_),
    .A3(net467),
    .B1(_02945_),
    .B2(net500),
    .Y(_03236_));
 AO32x1_ASAP7_75t_R _06745_ (.A1(net498),
    .A2(_01485_),
    .A3(net467),
    .B1(_02948_),
    .B2(net500),
    .Y(_03237_));
 AO32x1_ASAP7_75t_R _06746_ (.A1(net498),
    .A2(_01486_),
    .A3(net467),
    .B1(_02951_),
    .B2(net500),
    .Y(_03238_));
 AO32x1_ASAP7_75t_R _06747_ (.A1(net498),
    .A2(_01487_),
    .A3(net555),
    .B1(_02954_),
    .B2(net500),
    .Y(_03239_));
 AO32x1_ASAP7_75t_R _06748_ (.A1(net498),
    .A2(_01488_),
    .A3(net555),
    .B1(_02957_),
    .B2(net500),
    .Y(_03240_));
 AO32x1_ASAP7_75t_R _06749_ (.A1(net496),
    .A2(_01489_),
    .A3(net608),
    .B1(_02960_),
    .B2(_03205_),
    .Y(_03241_));
 AO32x1_ASAP7_75t_R _06750_ (.A1(net498),
    .A2(_01490_),
    .A3(net555),
    .B1(_02963_),
    .B2(net500),
    .Y(_03242_));
 AO32x1_ASAP7_75t_R _06751_ (.A1(net498),
    .A2(_01491_),
    .A3(net467),
    .B1(_02966_),
    .B2(net500),
    .Y(_03243_));
 AO32x1_ASAP7_75t_R _06752_ (.A1(net496),
    .A2(_01492_),
    .A3(net555),
    .B1(_02969_),
    .B2(_03205_),
    .Y(_03244_));
 AO32x1_ASAP7_75t_R _06753_ (.A1(net496),
    .A2(_01493_),
    .A3(net555),
    .B1(_02972_),
    .B2(_03205_),
    .Y(_03245_));
 AO32x1_ASAP7_75t_R _06754_ (.A1(net496),
    .A2(_01494_),
    .A3(net555),
    .B1(_02975_),
    .B2(_03205_),
    .Y(_03246_));
 AO32x1_ASAP7_75t_R _06755_ (.A1(net496),
    .A2(_01495_),
    .A3(net555),
    .B1(_02978_),
    .B2(_03205_),
    .Y(_03247_));
 AO32x1_ASAP7_75t_R _06756_ (.A1(net496),
    .A2(_01496_),
    .A3(net555),
    .B1(_02981_),
    .B2(_03205_),
    .Y(_03248_));
 AO32x1_ASAP7_75t_R _06757_ (.A1(net496),
    .A2(_01497_),
    .A3(net555),
    .B1(_02984_),
    .B2(_03205_),
    .Y(_03249_));
 AO32x1_ASAP7_75t_R _06758_ (.A1(net496),
    .A2(_01498_),
    .A3(net475),
    .B1(_02987_),
    .B2(_03205_),
    .Y(_03250_));
 AO32x1_ASAP7_75t_R _06759_ (.A1(net496),
    .A2(_01499_),
    .A3(net475),
    .B1(_02990_),
    .B2(_03205_),
    .Y(_03251_));
 AO32x1_ASAP7_75t_R _06760_ (.A1(net496),
    .A2(_01500_),
    .A3(net475),
    .B1(_02993_),
    .B2(_03205_),
    .Y(_03252_));
 AO32x1_ASAP7_75t_R _06761_ (.A1(net496),
    .A2(_01501_),
    .A3(net555),
    .B1(_02996_),
    .B2(_03205_),
    .Y(_03253_));
 AO32x1_ASAP7_75t_R _06762_ (.A1(net498),
    .A2(_01502_),
    .A3(net555),
    .B1(_02999_),
    .B2(net500),
    .Y(_03254_));
 AO32x1_ASAP7_75t_R _06763_ (.A1(net496),
    .A2(_01503_),
    .A3(net475),
    .B1(_03002_),
    .B2(_03205_),
    .Y(_03255_));
 AO32x1_ASAP7_75t_R _06764_ (.A1(net496),
    .A2(_01504_),
    .A3(net555),
    .B1(_03005_),
    .B2(_03205_),
    .Y(_03256_));
 AO32x1_ASAP7_75t_R _06765_ (.A1(net496),
    .A2(_01505_),
    .A3(net475),
    .B1(_03008_),
    .B2(_03205_),
    .Y(_03257_));
 AO32x1_ASAP7_75t_R _06766_ (.A1(net498),
    .A2(_01506_),
    .A3(net555),
    .B1(_03011_),
    .B2(net500),
    .Y(_03258_));
 AO32x1_ASAP7_75t_R _06767_ (.A1(net496),
    .A2(_01507_),
    .A3(net475),
    .B1(_03014_),
    .B2(_03205_),
    .Y(_03259_));
 AO32x1_ASAP7_75t_R _06768_ (.A1(net498),
    .A2(_01508_),
    .A3(net555),
    .B1(_03017_),
    .B2(net500),
    .Y(_03260_));
 AO32x1_ASAP7_75t_R _06769_ (.A1(net498),
    .A2(_01509_),
    .A3(net555),
    .B1(_03020_),
    .B2(net500),
    .Y(_03261_));
 AO32x1_ASAP7_75t_R _06770_ (.A1(net498),
    .A2(_01510_),
    .A3(net607),
    .B1(_03023_),
    .B2(net500),
    .Y(_03262_));
 AO32x1_ASAP7_75t_R _06771_ (.A1(net498),
    .A2(_01511_),
    .A3(net467),
    .B1(_03026_),
    .B2(net500),
    .Y(_03263_));
 AO32x1_ASAP7_75t_R _06772_ (.A1(net498),
    .A2(_01512_),
    .A3(net607),
    .B1(_03029_),
    .B2(net500),
    .Y(_03264_));
 AO32x1_ASAP7_75t_R _06773_ (.A1(net498),
    .A2(_01513_),
    .A3(net467),
    .B1(_03032_),
    .B2(net500),
    .Y(_03265_));
 AO32x1_ASAP7_75t_R _06774_ (.A1(net497),
    .A2(_01514_),
    .A3(net467),
    .B1(_03035_),
    .B2(net499),
    .Y(_03266_));
 AO32x1_ASAP7_75t_R _06775_ (.A1(net498),
    .A2(_01515_),
    .A3(net466),
    .B1(_03038_),
    .B2(net500),
    .Y(_03267_));
 AO32x1_ASAP7_75t_R _06776_ (.A1(net498),
    .A2(_01516_),
    .A3(net607),
    .B1(_03041_),
    .B2(net500),
    .Y(_03268_));
 AO32x1_ASAP7_75t_R _06777_ (.A1(net497),
    .A2(_01517_),
    .A3(net467),
    .B1(_03044_),
    .B2(net499),
    .Y(_03269_));
 AO32x1_ASAP7_75t_R _06778_ (.A1(net497),
    .A2(_01518_),
    .A3(net607),
    .B1(_03047_),
    .B2(net499),
    .Y(_03270_));
 AO32x1_ASAP7_75t_R _06779_ (.A1(net497),
    .A2(_01519_),
    .A3(net465),
    .B1(_03050_),
    .B2(net499),
    .Y(_03271_));
 AO32x1_ASAP7_75t_R _06780_ (.A1(net497),
    .A2(_01520_),
    .A3(net467),
    .B1(_03053_),
    .B2(net499),
    .Y(_03272_));
 AO32x1_ASAP7_75t_R _06781_ (.A1(net497),
    .A2(_01521_),
    .A3(net607),
    .B1(_03056_),
    .B2(net499),
    .Y(_03273_));
 AO32x1_ASAP7_75t_R _06782_ (.A1(net497),
    .A2(_01522_),
    .A3(net607),
    .B1(_03059_),
    .B2(net499),
    .Y(_03274_));
 AO32x1_ASAP7_75t_R _06783_ (.A1(net497),
    .A2(_01523_),
    .A3(net607),
    .B1(_03062_),
    .B2(net499),
    .Y(_03275_));
 AO32x1_ASAP7_75t_R _06784_ (.A1(net498),
    .A2(_01524_),
    .A3(net607),
    .B1(_03065_),
    .B2(net500),
    .Y(_03276_));
 AO32x1_ASAP7_75t_R _06785_ (.A1(net497),
    .A2(_01525_),
    .A3(net607),
    .B1(_03068_),
    .B2(net499),
    .Y(_03277_));
 AO32x1_ASAP7_75t_R _06786_ (.A1(net498),
    .A2(_01526_),
    .A3(net607),
    .B1(_03071_),
    .B2(net500),
    .Y(_03278_));
 AO32x1_ASAP7_75t_R _06787_ (.A1(net498),
    .A2(_01527_),
    .A3(net607),
    .B1(_03074_),
    .B2(net500),
    .Y(_03279_));
 AO32x1_ASAP7_75t_R _06788_ (.A1(net497),
    .A2(_01528_),
    .A3(net465),
    .B1(_03077_),
    .B2(net499),
    .Y(_03280_));
 AO32x1_ASAP7_75t_R _06789_ (.A1(net497),
    .A2(_01529_),
    .A3(net465),
    .B1(_03080_),
    .B2(net499),
    .Y(_03281_));
 AO32x1_ASAP7_75t_R _06790_ (.A1(net497),
    .A2(_01530_),
    .A3(net465),
    .B1(_03083_),
    .B2(net499),
    .Y(_03282_));
 AO32x1_ASAP7_75t_R _06791_ (.A1(net497),
    .A2(_01531_),
    .A3(net465),
    .B1(_03086_),
    .B2(net499),
    .Y(_03283_));
 AO32x1_ASAP7_75t_R _06792_ (.A1(net497),
    .A2(_01532_),
    .A3(net465),
    .B1(_03089_),
    .B2(net499),
    .Y(_03284_));
 AO32x1_ASAP7_75t_R _06793_ (.A1(net497),
    .A2(_01533_),
    .A3(net607),
    .B1(_03092_),
    .B2(net499),
    .Y(_03285_));
 AO32x1_ASAP7_75t_R _06794_ (.A1(net497),
    .A2(_01534_),
    .A3(net607),
    .B1(_03095_),
    .B2(net499),
    .Y(_03286_));
 AO32x1_ASAP7_75t_R _06795_ (.A1(net497),
    .A2(_01535_),
    .A3(net607),
    .B1(_03098_),
    .B2(net499),
    .Y(_03287_));
 AO32x1_ASAP7_75t_R _06796_ (.A1(net497),
    .A2(_01536_),
    .A3(net607),
    .B1(_03101_),
    .B2(net499),
    .Y(_03288_));
 AO32x1_ASAP7_75t_R _06797_ (.A1(net498),
    .A2(_01537_),
    .A3(net607),
    .B1(_03104_),
    .B2(net500),
    .Y(_03289_));
 AO32x1_ASAP7_75t_R _06798_ (.A1(net497),
    .A2(_01538_),
    .A3(net607),
    .B1(_03107_),
    .B2(net499),
    .Y(_03290_));
 AO32x1_ASAP7_75t_R _06799_ (.A1(net497),
    .A2(_01539_),
    .A3(net607),
    .B1(_03110_),
    .B2(net499),
    .Y(_03291_));
 AO32x1_ASAP7_75t_R _06800_ (.A1(net497),
    .A2(_01540_),
    .A3(net607),
    .B1(_03113_),
    .B2(net499),
    .Y(_03292_));
 AO32x1_ASAP7_75t_R _06801_ (.A1(net497),
    .A2(_01541_),
    .A3(net607),
    .B1(_03116_),
    .B2(net499),
    .Y(_03293_));
 AO32x1_ASAP7_75t_R _06802_ (.A1(net498),
    .A2(_01542_),
    .A3(net607),
    .B1(_03119_),
    .B2(net500),
    .Y(_03294_));
 AO32x1_ASAP7_75t_R _06803_ (.A1(net496),
    .A2(_01543_),
    .A3(net555),
    .B1(_03122_),
    .B2(_03205_),
    .Y(_03295_));
 AO32x1_ASAP7_75t_R _06804_ (.A1(net496),
    .A2(_01544_),
    .A3(net475),
    .B1(_03125_),
    .B2(_03205_),
    .Y(_03296_));
 AO32x1_ASAP7_75t_R _06805_ (.A1(net496),
    .A2(_01545_),
    .A3(net475),
    .B1(_03128_),
    .B2(_03205_),
    .Y(_03297_));
 AO32x1_ASAP7_75t_R _06806_ (.A1(net498),
    .A2(_01546_),
    .A3(net607),
    .B1(_03131_),
    .B2(net500),
    .Y(_03298_));
 AO32x1_ASAP7_75t_R _06807_ (.A1(net498),
    .A2(_01547_),
    .A3(net475),
    .B1(_03134_),
    .B2(net500),
    .Y(_03299_));
 AO32x1_ASAP7_75t_R _06808_ (.A1(net498),
    .A2(_01548_),
    .A3(net607),
    .B1(_03137_),
    .B2(net500),
    .Y(_03300_));
 AO32x1_ASAP7_75t_R _06809_ (.A1(net496),
    .A2(_01549_),
    .A3(net475),
    .B1(_03140_),
    .B2(_03205_),
    .Y(_03301_));
 AO32x1_ASAP7_75t_R _06810_ (.A1(net498),
    .A2(_01550_),
    .A3(net475),
    .B1(_03143_),
    .B2(net500),
    .Y(_03302_));
 AO32x1_ASAP7_75t_R _06811_ (.A1(net498),
    .A2(_01551_),
    .A3(net607),
    .B1(_03146_),
    .B2(net500),
    .Y(_03303_));
 AO32x1_ASAP7_75t_R _06812_ (.A1(net498),
    .A2(_01552_),
    .A3(net475),
    .B1(_03149_),
    .B2(net500),
    .Y(_03304_));
 AO32x1_ASAP7_75t_R _06813_ (.A1(net498),
    .A2(_01553_),
    .A3(net475),
    .B1(_03152_),
    .B2(net500),
    .Y(_03305_));
 AO32x1_ASAP7_75t_R _06814_ (.A1(net498),
    .A2(_01554_),
    .A3(net608),
    .B1(_03155_),
    .B2(net500),
    .Y(_03306_));
 AO32x1_ASAP7_75t_R _06815_ (.A1(net498),
    .A2(_01555_),
    .A3(net608),
    .B1(_03158_),
    .B2(net500),
    .Y(_03307_));
 AO32x1_ASAP7_75t_R _06816_ (.A1(net498),
    .A2(_01556_),
    .A3(net608),
    .B1(_03161_),
    .B2(net500),
    .Y(_03308_));
 AO32x1_ASAP7_75t_R _06817_ (.A1(net498),
    .A2(_01557_),
    .A3(net470),
    .B1(_03164_),
    .B2(net500),
    .Y(_03309_));
 AO32x1_ASAP7_75t_R _06818_ (.A1(net496),
    .A2(_01558_),
    .A3(net608),
    .B1(_03167_),
    .B2(_03205_),
    .Y(_03310_));
 AO32x1_ASAP7_75t_R _06819_ (.A1(net496),
    .A2(_01559_),
    .A3(net608),
    .B1(_03170_),
    .B2(_03205_),
    .Y(_03311_));
 AO32x1_ASAP7_75t_R _06820_ (.A1(net496),
    .A2(_01560_),
    .A3(net555),
    .B1(_03173_),
    .B2(_03205_),
    .Y(_03312_));
 AO32x1_ASAP7_75t_R _06821_ (.A1(net496),
    .A2(_01561_),
    .A3(net555),
    .B1(_03176_),
    .B2(_03205_),
    .Y(_03313_));
 AO32x1_ASAP7_75t_R _06822_ (.A1(net496),
    .A2(_01562_),
    .A3(net608),
    .B1(_03179_),
    .B2(_03205_),
    .Y(_03314_));
 AO32x1_ASAP7_75t_R _06823_ (.A1(net496),
    .A2(_01563_),
    .A3(net608),
    .B1(_03182_),
    .B2(_03205_),
    .Y(_03315_));
 AO32x1_ASAP7_75t_R _06824_ (.A1(net496),
    .A2(_01564_),
    .A3(net555),
    .B1(_03185_),
    .B2(_03205_),
    .Y(_03316_));
 AO32x1_ASAP7_75t_R _06825_ (.A1(net496),
    .A2(_01565_),
    .A3(net555),
    .B1(_03188_),
    .B2(_03205_),
    .Y(_03317_));
 AO32x1_ASAP7_75t_R _06826_ (.A1(net496),
    .A2(_01566_),
    .A3(net555),
    .B1(_03191_),
    .B2(_03205_),
    .Y(_03318_));
 AO32x1_ASAP7_75t_R _06827_ (.A1(net496),
    .A2(_01567_),
    .A3(net555),
    .B1(_03194_),
    .B2(_03205_),
    .Y(_03319_));
 AO32x1_ASAP7_75t_R _06828_ (.A1(net496),
    .A2(_01568_),
    .A3(net555),
    .B1(_03197_),
    .B2(_03205_),
    .Y(_03320_));
 AO32x1_ASAP7_75t_R _06829_ (.A1(net496),
    .A2(_01569_),
    .A3(net555),
    .B1(_03200_),
    .B2(_03205_),
    .Y(_03321_));
 AND2x4_ASAP7_75t_R _06830_ (.A(_00356_),
    .B(net552),
    .Y(_03322_));
 INVx1_ASAP7_75t_R _06831_ (.A(_03322_),
    .Y(_03323_));
 AO32x1_ASAP7_75t_R _06832_ (.A1(_03323_),
    .A2(net462),
    .A3(net282),
    .B1(net281),
    .B2(_03322_),
    .Y(_03324_));
 AO332x1_ASAP7_75t_R _06833_ (.A1(net284),
    .A2(_03322_),
    .A3(_03322_),
    .B1(_01985_),
    .B2(net281),
    .B3(_03323_),
    .C1(net284),
    .C2(_01984_),
    .Y(_03325_));
 AND2x2_ASAP7_75t_R _06834_ (.A(net462),
    .B(_03325_),
    .Y(_03326_));
 AND2x2_ASAP7_75t_R _06835_ (.A(net283),
    .B(net284),
    .Y(_03327_));
 AND2x2_ASAP7_75t_R _06836_ (.A(net1883),
    .B(_03327_),
    .Y(_03328_));
 INVx1_ASAP7_75t_R _06837_ (.A(_03328_),
    .Y(_03329_));
 OA211x2_ASAP7_75t_R _06838_ (.A1(_03327_),
    .A2(net1883),
    .B(net462),
    .C(_03329_),
    .Y(_03330_));
 AO32x1_ASAP7_75t_R _06839_ (.A1(_03330_),
    .A2(_03323_),
    .A3(_03323_),
    .B1(net285),
    .B2(_03322_),
    .Y(_03331_));
 AND2x2_ASAP7_75t_R _06840_ (.A(net287),
    .B(_03328_),
    .Y(_03332_));
 INVx1_ASAP7_75t_R _06841_ (.A(_03332_),
    .Y(_03333_));
 OA211x2_ASAP7_75t_R _06842_ (.A1(_03328_),
    .A2(net287),
    .B(_03333_),
    .C(net462),
    .Y(_03334_));
 AO32x1_ASAP7_75t_R _06843_ (.A1(_03334_),
    .A2(_03323_),
    .A3(_03323_),
    .B1(_01987_),
    .B2(_03322_),
    .Y(_03335_));
 OR2x2_ASAP7_75t_R _06844_ (.A(_03333_),
    .B(net289),
    .Y(_03336_));
 OA211x2_ASAP7_75t_R _06845_ (.A1(_03332_),
    .A2(_01988_),
    .B(_03336_),
    .C(net462),
    .Y(_03337_));
 AO32x1_ASAP7_75t_R _06846_ (.A1(_03337_),
    .A2(_03323_),
    .A3(_03323_),
    .B1(_01988_),
    .B2(_03322_),
    .Y(_03338_));
 AO32x1_ASAP7_75t_R _06847_ (.A1(_00661_),
    .A2(_03332_),
    .A3(_01988_),
    .B1(net290),
    .B2(_03336_),
    .Y(_03339_));
 AO32x1_ASAP7_75t_R _06848_ (.A1(_03339_),
    .A2(net462),
    .A3(net1878),
    .B1(net290),
    .B2(_03322_),
    .Y(_03340_));
 OR2x2_ASAP7_75t_R _06849_ (.A(net330),
    .B(net393),
    .Y(_03341_));
 INVx1_ASAP7_75t_R _06850_ (.A(_03341_),
    .Y(_03342_));
 AO32x1_ASAP7_75t_R _06851_ (.A1(_03341_),
    .A2(net470),
    .A3(_00662_),
    .B1(_01978_),
    .B2(_03342_),
    .Y(_03343_));
 AND2x2_ASAP7_75t_R _06852_ (.A(_01978_),
    .B(_01979_),
    .Y(_03344_));
 INVx1_ASAP7_75t_R _06853_ (.A(_03344_),
    .Y(_03345_));
 OA211x2_ASAP7_75t_R _06854_ (.A1(_01979_),
    .A2(_01978_),
    .B(net470),
    .C(_03345_),
    .Y(_03346_));
 AO32x1_ASAP7_75t_R _06855_ (.A1(_03346_),
    .A2(_03341_),
    .A3(_03341_),
    .B1(_01979_),
    .B2(_03342_),
    .Y(_03347_));
 AND2x2_ASAP7_75t_R _06856_ (.A(_01980_),
    .B(_03344_),
    .Y(_03348_));
 AO332x1_ASAP7_75t_R _06857_ (.A1(_01980_),
    .A2(_03342_),
    .A3(_03342_),
    .B1(_00664_),
    .B2(_03344_),
    .B3(_03341_),
    .C1(_01980_),
    .C2(_03345_),
    .Y(_03349_));
 AND2x2_ASAP7_75t_R _06858_ (.A(net470),
    .B(_03349_),
    .Y(_03350_));
 AND2x2_ASAP7_75t_R _06859_ (.A(_01981_),
    .B(_03348_),
    .Y(_03351_));
 INVx1_ASAP7_75t_R _06860_ (.A(_03351_),
    .Y(_03352_));
 OA211x2_ASAP7_75t_R _06861_ (.A1(_03348_),
    .A2(_01981_),
    .B(_03352_),
    .C(net470),
    .Y(_03353_));
 AO32x1_ASAP7_75t_R _06862_ (.A1(_03353_),
    .A2(_03341_),
    .A3(_03341_),
    .B1(_01981_),
    .B2(_03342_),
    .Y(_03354_));
 OR2x2_ASAP7_75t_R _06863_ (.A(_03352_),
    .B(_00666_),
    .Y(_03355_));
 OA211x2_ASAP7_75t_R _06864_ (.A1(_03351_),
    .A2(net293),
    .B(_03355_),
    .C(net470),
    .Y(_03356_));
 AO32x1_ASAP7_75t_R _06865_ (.A1(_03356_),
    .A2(_03341_),
    .A3(_03341_),
    .B1(net293),
    .B2(_03342_),
    .Y(_03357_));
 AO32x1_ASAP7_75t_R _06866_ (.A1(_00667_),
    .A2(_03351_),
    .A3(net293),
    .B1(_01983_),
    .B2(_03355_),
    .Y(_03358_));
 AO32x1_ASAP7_75t_R _06867_ (.A1(_03358_),
    .A2(_03341_),
    .A3(net470),
    .B1(_01983_),
    .B2(_03342_),
    .Y(_03359_));
 INVx1_ASAP7_75t_R _06868_ (.A(_01311_),
    .Y(_03360_));
 AND2x2_ASAP7_75t_SL _06869_ (.A(net760),
    .B(_03360_),
    .Y(_03361_));
 INVx5_ASAP7_75t_L _06870_ (.A(_03361_),
    .Y(_03362_));
 INVx1_ASAP7_75t_R _06871_ (.A(_00784_),
    .Y(_03363_));
 AND2x2_ASAP7_75t_SL _06872_ (.A(_03361_),
    .B(net469),
    .Y(_03364_));
 AO32x1_ASAP7_75t_R _06873_ (.A1(_03362_),
    .A2(_01582_),
    .A3(net426),
    .B1(_03363_),
    .B2(net348),
    .Y(_03365_));
 INVx2_ASAP7_75t_SL _06874_ (.A(net760),
    .Y(_03366_));
 INVx1_ASAP7_75t_R _06875_ (.A(_01313_),
    .Y(_03367_));
 INVx1_ASAP7_75t_R _06876_ (.A(net447),
    .Y(_03368_));
 OA22x2_ASAP7_75t_SL _06877_ (.A1(_01312_),
    .A2(_03367_),
    .B1(_01991_),
    .B2(_03366_),
    .Y(_03369_));
 AND2x4_ASAP7_75t_SL _06878_ (.A(net469),
    .B(_03369_),
    .Y(_03370_));
 AO32x1_ASAP7_75t_L _06880_ (.A1(_03365_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1169),
    .B2(net1908),
    .Y(_03372_));
 INVx1_ASAP7_75t_R _06881_ (.A(_00785_),
    .Y(_03373_));
 AO32x1_ASAP7_75t_L _06882_ (.A1(_03362_),
    .A2(_01583_),
    .A3(net461),
    .B1(_03373_),
    .B2(net348),
    .Y(_03374_));
 AO32x1_ASAP7_75t_SL _06883_ (.A1(_03374_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1196),
    .B2(net1908),
    .Y(_03375_));
 INVx1_ASAP7_75t_R _06884_ (.A(_00786_),
    .Y(_03376_));
 AO32x1_ASAP7_75t_R _06885_ (.A1(_03362_),
    .A2(_01584_),
    .A3(net426),
    .B1(_03376_),
    .B2(net348),
    .Y(_03377_));
 AO32x1_ASAP7_75t_L _06886_ (.A1(_03377_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1207),
    .B2(net1908),
    .Y(_03378_));
 INVx1_ASAP7_75t_R _06887_ (.A(_00787_),
    .Y(_03379_));
 AO32x1_ASAP7_75t_R _06888_ (.A1(_03362_),
    .A2(_01585_),
    .A3(net426),
    .B1(_03379_),
    .B2(net348),
    .Y(_03380_));
 AO32x1_ASAP7_75t_L _06889_ (.A1(_03380_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1218),
    .B2(net1908),
    .Y(_03381_));
 INVx1_ASAP7_75t_R _06890_ (.A(_00788_),
    .Y(_03382_));
 AO32x1_ASAP7_75t_R _06891_ (.A1(_03362_),
    .A2(_01586_),
    .A3(net461),
    .B1(_03382_),
    .B2(net348),
    .Y(_03383_));
 AO32x1_ASAP7_75t_SL _06892_ (.A1(_03383_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1229),
    .B2(net1908),
    .Y(_03384_));
 INVx1_ASAP7_75t_R _06893_ (.A(_00789_),
    .Y(_03385_));
 AO32x1_ASAP7_75t_R _06894_ (.A1(_03362_),
    .A2(_01587_),
    .A3(net461),
    .B1(_03385_),
    .B2(net348),
    .Y(_03386_));
 AO32x1_ASAP7_75t_L _06895_ (.A1(_03386_),
    .A2(net507),
    .A3(net507),
    .B1(net1240),
    .B2(net1905),
    .Y(_03387_));
 INVx1_ASAP7_75t_R _06896_ (.A(_00790_),
    .Y(_03388_));
 AO32x1_ASAP7_75t_R _06897_ (.A1(_03362_),
    .A2(_01588_),
    .A3(net426),
    .B1(_03388_),
    .B2(net348),
    .Y(_03389_));
 AO32x1_ASAP7_75t_L _06898_ (.A1(_03389_),
    .A2(net502),
    .A3(net502),
    .B1(net1251),
    .B2(net1905),
    .Y(_03390_));
 INVx1_ASAP7_75t_R _06899_ (.A(_00791_),
    .Y(_03391_));
 AO32x1_ASAP7_75t_R _06900_ (.A1(_03362_),
    .A2(_01589_),
    .A3(net426),
    .B1(_03391_),
    .B2(net348),
    .Y(_03392_));
 AO32x1_ASAP7_75t_L _06901_ (.A1(_03392_),
    .A2(net502),
    .A3(net502),
    .B1(net1262),
    .B2(net1905),
    .Y(_03393_));
 INVx1_ASAP7_75t_R _06902_ (.A(_00792_),
    .Y(_03394_));
 AO32x1_ASAP7_75t_R _06903_ (.A1(_03362_),
    .A2(_01590_),
    .A3(net461),
    .B1(_03394_),
    .B2(net348),
    .Y(_03395_));
 AO32x1_ASAP7_75t_L _06904_ (.A1(_03395_),
    .A2(net502),
    .A3(net502),
    .B1(net1273),
    .B2(net1905),
    .Y(_03396_));
 INVx1_ASAP7_75t_R _06905_ (.A(_00793_),
    .Y(_03397_));
 AO32x1_ASAP7_75t_R _06906_ (.A1(_03362_),
    .A2(_01591_),
    .A3(net461),
    .B1(_03397_),
    .B2(net348),
    .Y(_03398_));
 AO32x1_ASAP7_75t_L _06907_ (.A1(_03398_),
    .A2(net502),
    .A3(net502),
    .B1(net1284),
    .B2(net1905),
    .Y(_03399_));
 INVx1_ASAP7_75t_R _06908_ (.A(_00794_),
    .Y(_03400_));
 AO32x1_ASAP7_75t_R _06909_ (.A1(_03362_),
    .A2(_01592_),
    .A3(net461),
    .B1(_03400_),
    .B2(net348),
    .Y(_03401_));
 AO32x1_ASAP7_75t_L _06910_ (.A1(_03401_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1180),
    .B2(net1908),
    .Y(_03402_));
 INVx1_ASAP7_75t_R _06911_ (.A(_00795_),
    .Y(_03403_));
 AO32x1_ASAP7_75t_R _06912_ (.A1(_03362_),
    .A2(_01593_),
    .A3(net461),
    .B1(_03403_),
    .B2(net348),
    .Y(_03404_));
 AO32x1_ASAP7_75t_L _06913_ (.A1(_03404_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1187),
    .B2(net1908),
    .Y(_03405_));
 INVx1_ASAP7_75t_R _06914_ (.A(_00796_),
    .Y(_03406_));
 AO32x1_ASAP7_75t_R _06915_ (.A1(_03362_),
    .A2(_01594_),
    .A3(net426),
    .B1(_03406_),
    .B2(net348),
    .Y(_03407_));
 AO32x1_ASAP7_75t_L _06916_ (.A1(_03407_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1188),
    .B2(net1908),
    .Y(_03408_));
 INVx1_ASAP7_75t_R _06917_ (.A(_00797_),
    .Y(_03409_));
 AO32x1_ASAP7_75t_R _06918_ (.A1(_03362_),
    .A2(_01595_),
    .A3(net426),
    .B1(_03409_),
    .B2(net348),
    .Y(_03410_));
 AO32x1_ASAP7_75t_SL _06919_ (.A1(_03410_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1189),
    .B2(net1908),
    .Y(_03411_));
 INVx1_ASAP7_75t_R _06920_ (.A(_00798_),
    .Y(_03412_));
 AO32x1_ASAP7_75t_SL _06921_ (.A1(_03362_),
    .A2(_01596_),
    .A3(net558),
    .B1(_03412_),
    .B2(net348),
    .Y(_03413_));
 AO32x1_ASAP7_75t_L _06922_ (.A1(_03413_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1190),
    .B2(net1908),
    .Y(_03414_));
 INVx1_ASAP7_75t_R _06923_ (.A(_00799_),
    .Y(_03415_));
 AO32x1_ASAP7_75t_R _06924_ (.A1(_03362_),
    .A2(_01597_),
    .A3(net558),
    .B1(_03415_),
    .B2(net348),
    .Y(_03416_));
 AO32x1_ASAP7_75t_SL _06925_ (.A1(_03416_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1191),
    .B2(net1908),
    .Y(_03417_));
 INVx1_ASAP7_75t_R _06926_ (.A(_00800_),
    .Y(_03418_));
 AO32x1_ASAP7_75t_R _06927_ (.A1(_03362_),
    .A2(_01598_),
    .A3(net461),
    .B1(_03418_),
    .B2(net348),
    .Y(_03419_));
 AO32x1_ASAP7_75t_R _06928_ (.A1(_03419_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1192),
    .B2(net1908),
    .Y(_03420_));
 INVx1_ASAP7_75t_R _06929_ (.A(_00801_),
    .Y(_03421_));
 AO32x1_ASAP7_75t_R _06930_ (.A1(_03362_),
    .A2(_01599_),
    .A3(net426),
    .B1(_03421_),
    .B2(net348),
    .Y(_03422_));
 AO32x1_ASAP7_75t_SL _06931_ (.A1(_03422_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1193),
    .B2(net1908),
    .Y(_03423_));
 INVx1_ASAP7_75t_R _06932_ (.A(_00802_),
    .Y(_03424_));
 AO32x1_ASAP7_75t_SL _06933_ (.A1(_03362_),
    .A2(_01600_),
    .A3(net558),
    .B1(_03424_),
    .B2(net348),
    .Y(_03425_));
 AO32x1_ASAP7_75t_L _06934_ (.A1(_03425_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1194),
    .B2(net1908),
    .Y(_03426_));
 INVx1_ASAP7_75t_R _06935_ (.A(_00803_),
    .Y(_03427_));
 AO32x1_ASAP7_75t_R _06936_ (.A1(_03362_),
    .A2(_01601_),
    .A3(net461),
    .B1(_03427_),
    .B2(net348),
    .Y(_03428_));
 AO32x1_ASAP7_75t_SL _06937_ (.A1(_03428_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1195),
    .B2(net1908),
    .Y(_03429_));
 INVx1_ASAP7_75t_R _06938_ (.A(_00804_),
    .Y(_03430_));
 AO32x1_ASAP7_75t_R _06939_ (.A1(_03362_),
    .A2(_01602_),
    .A3(net558),
    .B1(_03430_),
    .B2(net348),
    .Y(_03431_));
 AO32x1_ASAP7_75t_SL _06940_ (.A1(_03431_),
    .A2(net1906),
    .A3(net2402),
    .B1(net1197),
    .B2(net1908),
    .Y(_03432_));
 INVx1_ASAP7_75t_R _06941_ (.A(_00805_),
    .Y(_03433_));
 AO32x1_ASAP7_75t_R _06942_ (.A1(_03362_),
    .A2(_01603_),
    .A3(net461),
    .B1(_03433_),
    .B2(net348),
    .Y(_03434_));
 AO32x1_ASAP7_75t_R _06943_ (.A1(_03434_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1198),
    .B2(net1908),
    .Y(_03435_));
 INVx1_ASAP7_75t_R _06944_ (.A(_00806_),
    .Y(_03436_));
 AO32x1_ASAP7_75t_R _06945_ (.A1(_03362_),
    .A2(_01604_),
    .A3(net461),
    .B1(_03436_),
    .B2(net348),
    .Y(_03437_));
 AO32x1_ASAP7_75t_R _06946_ (.A1(_03437_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1199),
    .B2(net1908),
    .Y(_03438_));
 INVx1_ASAP7_75t_R _06947_ (.A(_00807_),
    .Y(_03439_));
 AO32x1_ASAP7_75t_R _06948_ (.A1(_03362_),
    .A2(_01605_),
    .A3(net558),
    .B1(_03439_),
    .B2(net348),
    .Y(_03440_));
 AO32x1_ASAP7_75t_SL _06949_ (.A1(_03440_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1200),
    .B2(net1908),
    .Y(_03441_));
 INVx1_ASAP7_75t_R _06950_ (.A(_00808_),
    .Y(_03442_));
 AO32x1_ASAP7_75t_R _06951_ (.A1(_03362_),
    .A2(_01606_),
    .A3(net461),
    .B1(_03442_),
    .B2(net348),
    .Y(_03443_));
 AO32x1_ASAP7_75t_SL _06952_ (.A1(_03443_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1201),
    .B2(net1908),
    .Y(_03444_));
 INVx1_ASAP7_75t_R _06953_ (.A(_00809_),
    .Y(_03445_));
 AO32x1_ASAP7_75t_R _06954_ (.A1(_03362_),
    .A2(_01607_),
    .A3(net471),
    .B1(_03445_),
    .B2(net600),
    .Y(_03446_));
 AO32x1_ASAP7_75t_SL _06955_ (.A1(_03446_),
    .A2(net1906),
    .A3(net502),
    .B1(net1202),
    .B2(net1908),
    .Y(_03447_));
 INVx1_ASAP7_75t_R _06956_ (.A(_00810_),
    .Y(_03448_));
 AO32x1_ASAP7_75t_R _06957_ (.A1(_03362_),
    .A2(_01608_),
    .A3(net461),
    .B1(_03448_),
    .B2(net348),
    .Y(_03449_));
 AO32x1_ASAP7_75t_L _06958_ (.A1(_03449_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1203),
    .B2(net1908),
    .Y(_03450_));
 INVx1_ASAP7_75t_R _06959_ (.A(_00811_),
    .Y(_03451_));
 AO32x1_ASAP7_75t_R _06960_ (.A1(_03362_),
    .A2(_01609_),
    .A3(net558),
    .B1(_03451_),
    .B2(net348),
    .Y(_03452_));
 AO32x1_ASAP7_75t_SL _06961_ (.A1(_03452_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1204),
    .B2(net1908),
    .Y(_03453_));
 INVx1_ASAP7_75t_R _06962_ (.A(_00812_),
    .Y(_03454_));
 AO32x1_ASAP7_75t_R _06963_ (.A1(_03362_),
    .A2(_01610_),
    .A3(net471),
    .B1(_03454_),
    .B2(net348),
    .Y(_03455_));
 AO32x1_ASAP7_75t_SL _06964_ (.A1(_03455_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1205),
    .B2(net1908),
    .Y(_03456_));
 INVx1_ASAP7_75t_R _06965_ (.A(_00813_),
    .Y(_03457_));
 AO32x1_ASAP7_75t_R _06966_ (.A1(_03362_),
    .A2(_01611_),
    .A3(net461),
    .B1(_03457_),
    .B2(net348),
    .Y(_03458_));
 AO32x1_ASAP7_75t_SL _06967_ (.A1(_03458_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1206),
    .B2(net1908),
    .Y(_03459_));
 INVx1_ASAP7_75t_R _06968_ (.A(_00814_),
    .Y(_03460_));
 AO32x1_ASAP7_75t_R _06969_ (.A1(_03362_),
    .A2(_01612_),
    .A3(net461),
    .B1(_03460_),
    .B2(net348),
    .Y(_03461_));
 AO32x1_ASAP7_75t_SL _06970_ (.A1(_03461_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1208),
    .B2(net1908),
    .Y(_03462_));
 INVx1_ASAP7_75t_R _06971_ (.A(_00815_),
    .Y(_03463_));
 AO32x1_ASAP7_75t_R _06972_ (.A1(_03362_),
    .A2(_01613_),
    .A3(net471),
    .B1(_03463_),
    .B2(net600),
    .Y(_03464_));
 AO32x1_ASAP7_75t_SL _06973_ (.A1(_03464_),
    .A2(net502),
    .A3(net502),
    .B1(net1209),
    .B2(net1908),
    .Y(_03465_));
 INVx1_ASAP7_75t_R _06974_ (.A(_00816_),
    .Y(_03466_));
 AO32x1_ASAP7_75t_R _06975_ (.A1(_03362_),
    .A2(_01614_),
    .A3(net461),
    .B1(_03466_),
    .B2(net348),
    .Y(_03467_));
 AO32x1_ASAP7_75t_R _06976_ (.A1(_03467_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1210),
    .B2(net1908),
    .Y(_03468_));
 INVx1_ASAP7_75t_R _06977_ (.A(_00817_),
    .Y(_03469_));
 AO32x1_ASAP7_75t_R _06978_ (.A1(_03362_),
    .A2(_01615_),
    .A3(net462),
    .B1(_03469_),
    .B2(net348),
    .Y(_03470_));
 AO32x1_ASAP7_75t_SL _06979_ (.A1(_03470_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1211),
    .B2(net1908),
    .Y(_03471_));
 INVx1_ASAP7_75t_R _06980_ (.A(_00818_),
    .Y(_03472_));
 AO32x1_ASAP7_75t_R _06981_ (.A1(_03362_),
    .A2(_01616_),
    .A3(net471),
    .B1(_03472_),
    .B2(net348),
    .Y(_03473_));
 AO32x1_ASAP7_75t_SL _06982_ (.A1(_03473_),
    .A2(net502),
    .A3(net502),
    .B1(net1212),
    .B2(net1908),
    .Y(_03474_));
 INVx1_ASAP7_75t_R _06983_ (.A(_00819_),
    .Y(_03475_));
 AO32x1_ASAP7_75t_R _06984_ (.A1(_03362_),
    .A2(_01617_),
    .A3(net461),
    .B1(_03475_),
    .B2(net348),
    .Y(_03476_));
 AO32x1_ASAP7_75t_SL _06985_ (.A1(_03476_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1213),
    .B2(net1908),
    .Y(_03477_));
 INVx1_ASAP7_75t_R _06986_ (.A(_00820_),
    .Y(_03478_));
 AO32x1_ASAP7_75t_R _06987_ (.A1(net339),
    .A2(_01618_),
    .A3(net471),
    .B1(_03478_),
    .B2(net600),
    .Y(_03479_));
 AO32x1_ASAP7_75t_L _06988_ (.A1(_03479_),
    .A2(net502),
    .A3(net502),
    .B1(net1214),
    .B2(net1908),
    .Y(_03480_));
 INVx1_ASAP7_75t_R _06989_ (.A(_00821_),
    .Y(_03481_));
 AO32x1_ASAP7_75t_R _06990_ (.A1(_03362_),
    .A2(_01619_),
    .A3(net461),
    .B1(_03481_),
    .B2(net348),
    .Y(_03482_));
 AO32x1_ASAP7_75t_L _06991_ (.A1(_03482_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1215),
    .B2(net1908),
    .Y(_03483_));
 INVx1_ASAP7_75t_R _06992_ (.A(_00822_),
    .Y(_03484_));
 AO32x1_ASAP7_75t_R _06993_ (.A1(_03362_),
    .A2(_01620_),
    .A3(net461),
    .B1(_03484_),
    .B2(net348),
    .Y(_03485_));
 AO32x1_ASAP7_75t_R _06994_ (.A1(_03485_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1216),
    .B2(net1908),
    .Y(_03486_));
 INVx1_ASAP7_75t_R _06995_ (.A(_00823_),
    .Y(_03487_));
 AO32x1_ASAP7_75t_R _06996_ (.A1(net339),
    .A2(_01621_),
    .A3(net471),
    .B1(_03487_),
    .B2(net600),
    .Y(_03488_));
 AO32x1_ASAP7_75t_L _06997_ (.A1(_03488_),
    .A2(net502),
    .A3(net502),
    .B1(net1217),
    .B2(net1908),
    .Y(_03489_));
 INVx1_ASAP7_75t_R _06998_ (.A(_00824_),
    .Y(_03490_));
 AO32x1_ASAP7_75t_R _06999_ (.A1(net339),
    .A2(_01622_),
    .A3(net465),
    .B1(_03490_),
    .B2(net600),
    .Y(_03491_));
 AO32x1_ASAP7_75t_L _07000_ (.A1(_03491_),
    .A2(net502),
    .A3(net502),
    .B1(net1219),
    .B2(net1905),
    .Y(_03492_));
 INVx1_ASAP7_75t_R _07001_ (.A(_00825_),
    .Y(_03493_));
 AO32x1_ASAP7_75t_R _07002_ (.A1(_03362_),
    .A2(_01623_),
    .A3(net461),
    .B1(_03493_),
    .B2(net348),
    .Y(_03494_));
 AO32x1_ASAP7_75t_SL _07003_ (.A1(_03494_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1220),
    .B2(net1908),
    .Y(_03495_));
 INVx1_ASAP7_75t_R _07004_ (.A(_00826_),
    .Y(_03496_));
 AO32x1_ASAP7_75t_SL _07005_ (.A1(_03362_),
    .A2(_01624_),
    .A3(net558),
    .B1(_03496_),
    .B2(net348),
    .Y(_03497_));
 AO32x1_ASAP7_75t_SL _07006_ (.A1(_03497_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1221),
    .B2(net1908),
    .Y(_03498_));
 INVx1_ASAP7_75t_R _07007_ (.A(_00827_),
    .Y(_03499_));
 AO32x1_ASAP7_75t_SL _07008_ (.A1(_03362_),
    .A2(_01625_),
    .A3(net558),
    .B1(_03499_),
    .B2(net348),
    .Y(_03500_));
 AO32x1_ASAP7_75t_L _07009_ (.A1(_03500_),
    .A2(net502),
    .A3(net502),
    .B1(net1222),
    .B2(net1908),
    .Y(_03501_));
 INVx1_ASAP7_75t_R _07010_ (.A(_00828_),
    .Y(_03502_));
 AO32x1_ASAP7_75t_R _07011_ (.A1(_03362_),
    .A2(_01626_),
    .A3(net461),
    .B1(_03502_),
    .B2(net348),
    .Y(_03503_));
 AO32x1_ASAP7_75t_L _07012_ (.A1(_03503_),
    .A2(net502),
    .A3(net502),
    .B1(net1223),
    .B2(net1908),
    .Y(_03504_));
 INVx1_ASAP7_75t_R _07013_ (.A(_00829_),
    .Y(_03505_));
 AO32x1_ASAP7_75t_R _07014_ (.A1(_03362_),
    .A2(_01627_),
    .A3(net465),
    .B1(_03505_),
    .B2(net600),
    .Y(_03506_));
 AO32x1_ASAP7_75t_L _07015_ (.A1(_03506_),
    .A2(net502),
    .A3(net502),
    .B1(net1224),
    .B2(net1905),
    .Y(_03507_));
 INVx1_ASAP7_75t_R _07016_ (.A(_00830_),
    .Y(_03508_));
 AO32x1_ASAP7_75t_L _07017_ (.A1(_03362_),
    .A2(_01628_),
    .A3(net558),
    .B1(_03508_),
    .B2(net348),
    .Y(_03509_));
 AO32x1_ASAP7_75t_R _07018_ (.A1(_03509_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1225),
    .B2(net1908),
    .Y(_03510_));
 INVx1_ASAP7_75t_R _07019_ (.A(_00831_),
    .Y(_03511_));
 AO32x1_ASAP7_75t_R _07020_ (.A1(_03362_),
    .A2(_01629_),
    .A3(net469),
    .B1(_03511_),
    .B2(net348),
    .Y(_03512_));
 AO32x1_ASAP7_75t_SL _07021_ (.A1(_03512_),
    .A2(net502),
    .A3(net502),
    .B1(net1226),
    .B2(net1908),
    .Y(_03513_));
 INVx1_ASAP7_75t_R _07022_ (.A(_00832_),
    .Y(_03514_));
 AO32x1_ASAP7_75t_R _07023_ (.A1(_03362_),
    .A2(_01630_),
    .A3(net469),
    .B1(_03514_),
    .B2(net348),
    .Y(_03515_));
 AO32x1_ASAP7_75t_L _07024_ (.A1(_03515_),
    .A2(net502),
    .A3(net502),
    .B1(net1227),
    .B2(net1908),
    .Y(_03516_));
 INVx1_ASAP7_75t_R _07025_ (.A(_00833_),
    .Y(_03517_));
 AO32x1_ASAP7_75t_R _07026_ (.A1(_03362_),
    .A2(_01631_),
    .A3(net461),
    .B1(_03517_),
    .B2(net348),
    .Y(_03518_));
 AO32x1_ASAP7_75t_L _07027_ (.A1(_03518_),
    .A2(net507),
    .A3(net507),
    .B1(net1228),
    .B2(net1905),
    .Y(_03519_));
 INVx1_ASAP7_75t_R _07028_ (.A(_00834_),
    .Y(_03520_));
 AO32x1_ASAP7_75t_R _07029_ (.A1(net339),
    .A2(_01632_),
    .A3(net465),
    .B1(_03520_),
    .B2(net600),
    .Y(_03521_));
 AO32x1_ASAP7_75t_L _07030_ (.A1(_03521_),
    .A2(net502),
    .A3(net502),
    .B1(net1230),
    .B2(net1905),
    .Y(_03522_));
 INVx1_ASAP7_75t_R _07031_ (.A(_00835_),
    .Y(_03523_));
 AO32x1_ASAP7_75t_R _07032_ (.A1(net339),
    .A2(_01633_),
    .A3(net465),
    .B1(_03523_),
    .B2(net600),
    .Y(_03524_));
 AO32x1_ASAP7_75t_L _07033_ (.A1(_03524_),
    .A2(net502),
    .A3(net502),
    .B1(net1231),
    .B2(net1905),
    .Y(_03525_));
 INVx1_ASAP7_75t_R _07034_ (.A(_00836_),
    .Y(_03526_));
 AO32x1_ASAP7_75t_R _07035_ (.A1(net339),
    .A2(_01634_),
    .A3(net465),
    .B1(_03526_),
    .B2(net600),
    .Y(_03527_));
 AO32x1_ASAP7_75t_L _07036_ (.A1(_03527_),
    .A2(net502),
    .A3(net502),
    .B1(net1232),
    .B2(net1905),
    .Y(_03528_));
 INVx1_ASAP7_75t_R _07037_ (.A(_00837_),
    .Y(_03529_));
 AO32x1_ASAP7_75t_R _07038_ (.A1(net339),
    .A2(_01635_),
    .A3(net465),
    .B1(_03529_),
    .B2(net600),
    .Y(_03530_));
 AO32x1_ASAP7_75t_L _07039_ (.A1(_03530_),
    .A2(net502),
    .A3(net502),
    .B1(net1233),
    .B2(net1905),
    .Y(_03531_));
 INVx1_ASAP7_75t_R _07040_ (.A(_00838_),
    .Y(_03532_));
 AO32x1_ASAP7_75t_R _07041_ (.A1(_03362_),
    .A2(_01636_),
    .A3(net469),
    .B1(_03532_),
    .B2(net348),
    .Y(_03533_));
 AO32x1_ASAP7_75t_L _07042_ (.A1(_03533_),
    .A2(net507),
    .A3(net507),
    .B1(net1234),
    .B2(net1905),
    .Y(_03534_));
 INVx1_ASAP7_75t_R _07043_ (.A(_00839_),
    .Y(_03535_));
 AO32x1_ASAP7_75t_R _07044_ (.A1(_03362_),
    .A2(_01637_),
    .A3(net469),
    .B1(_03535_),
    .B2(net348),
    .Y(_03536_));
 AO32x1_ASAP7_75t_L _07045_ (.A1(_03536_),
    .A2(net507),
    .A3(net507),
    .B1(net1235),
    .B2(net1905),
    .Y(_03537_));
 INVx1_ASAP7_75t_R _07046_ (.A(_00840_),
    .Y(_03538_));
 AO32x1_ASAP7_75t_R _07047_ (.A1(net339),
    .A2(_01638_),
    .A3(net465),
    .B1(_03538_),
    .B2(net600),
    .Y(_03539_));
 AO32x1_ASAP7_75t_L _07048_ (.A1(_03539_),
    .A2(net507),
    .A3(net507),
    .B1(net1236),
    .B2(net1905),
    .Y(_03540_));
 INVx1_ASAP7_75t_R _07049_ (.A(_00841_),
    .Y(_03541_));
 AO32x1_ASAP7_75t_R _07050_ (.A1(net339),
    .A2(_01639_),
    .A3(net465),
    .B1(_03541_),
    .B2(net600),
    .Y(_03542_));
 AO32x1_ASAP7_75t_L _07051_ (.A1(_03542_),
    .A2(net507),
    .A3(net507),
    .B1(net1237),
    .B2(net1905),
    .Y(_03543_));
 INVx1_ASAP7_75t_R _07052_ (.A(_00842_),
    .Y(_03544_));
 AO32x1_ASAP7_75t_R _07053_ (.A1(net339),
    .A2(_01640_),
    .A3(net465),
    .B1(_03544_),
    .B2(net600),
    .Y(_03545_));
 AO32x1_ASAP7_75t_L _07054_ (.A1(_03545_),
    .A2(net507),
    .A3(net507),
    .B1(net1238),
    .B2(net1905),
    .Y(_03546_));
 INVx1_ASAP7_75t_R _07055_ (.A(_00843_),
    .Y(_03547_));
 AO32x1_ASAP7_75t_R _07056_ (.A1(net339),
    .A2(_01641_),
    .A3(net465),
    .B1(_03547_),
    .B2(net600),
    .Y(_03548_));
 AO32x1_ASAP7_75t_L _07057_ (.A1(_03548_),
    .A2(net507),
    .A3(net507),
    .B1(net1239),
    .B2(net1905),
    .Y(_03549_));
 INVx1_ASAP7_75t_R _07058_ (.A(_00844_),
    .Y(_03550_));
 AO32x1_ASAP7_75t_R _07059_ (.A1(net339),
    .A2(_01642_),
    .A3(net465),
    .B1(_03550_),
    .B2(net600),
    .Y(_03551_));
 AO32x1_ASAP7_75t_R _07060_ (.A1(_03551_),
    .A2(net507),
    .A3(net507),
    .B1(net1241),
    .B2(net1905),
    .Y(_03552_));
 INVx1_ASAP7_75t_R _07061_ (.A(_00845_),
    .Y(_03553_));
 AO32x1_ASAP7_75t_R _07062_ (.A1(net339),
    .A2(_01643_),
    .A3(net465),
    .B1(_03553_),
    .B2(net600),
    .Y(_03554_));
 AO32x1_ASAP7_75t_R _07063_ (.A1(_03554_),
    .A2(net507),
    .A3(net507),
    .B1(net1242),
    .B2(net1905),
    .Y(_03555_));
 INVx1_ASAP7_75t_R _07064_ (.A(_00846_),
    .Y(_03556_));
 AO32x1_ASAP7_75t_R _07065_ (.A1(net339),
    .A2(_01644_),
    .A3(net465),
    .B1(_03556_),
    .B2(net600),
    .Y(_03557_));
 AO32x1_ASAP7_75t_R _07066_ (.A1(_03557_),
    .A2(net507),
    .A3(net507),
    .B1(net1243),
    .B2(net1905),
    .Y(_03558_));
 INVx1_ASAP7_75t_R _07067_ (.A(_00847_),
    .Y(_03559_));
 AO32x1_ASAP7_75t_R _07068_ (.A1(net339),
    .A2(_01645_),
    .A3(net465),
    .B1(_03559_),
    .B2(net600),
    .Y(_03560_));
 AO32x1_ASAP7_75t_SL _07069_ (.A1(_03560_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1244),
    .B2(net1905),
    .Y(_03561_));
 INVx1_ASAP7_75t_R _07070_ (.A(_00848_),
    .Y(_03562_));
 AO32x1_ASAP7_75t_R _07071_ (.A1(net339),
    .A2(_01646_),
    .A3(net471),
    .B1(_03562_),
    .B2(net600),
    .Y(_03563_));
 AO32x1_ASAP7_75t_L _07072_ (.A1(_03563_),
    .A2(net507),
    .A3(net507),
    .B1(net1245),
    .B2(net1905),
    .Y(_03564_));
 INVx1_ASAP7_75t_R _07073_ (.A(_00849_),
    .Y(_03565_));
 AO32x1_ASAP7_75t_R _07074_ (.A1(net339),
    .A2(_01647_),
    .A3(net471),
    .B1(_03565_),
    .B2(net600),
    .Y(_03566_));
 AO32x1_ASAP7_75t_R _07075_ (.A1(_03566_),
    .A2(net507),
    .A3(net507),
    .B1(net1246),
    .B2(net1905),
    .Y(_03567_));
 INVx1_ASAP7_75t_R _07076_ (.A(_00850_),
    .Y(_03568_));
 AO32x1_ASAP7_75t_R _07077_ (.A1(net339),
    .A2(_01648_),
    .A3(net471),
    .B1(_03568_),
    .B2(net600),
    .Y(_03569_));
 AO32x1_ASAP7_75t_R _07078_ (.A1(_03569_),
    .A2(net507),
    .A3(net507),
    .B1(net1247),
    .B2(net1905),
    .Y(_03570_));
 INVx1_ASAP7_75t_R _07079_ (.A(_00851_),
    .Y(_03571_));
 AO32x1_ASAP7_75t_R _07080_ (.A1(net339),
    .A2(_01649_),
    .A3(net559),
    .B1(_03571_),
    .B2(net600),
    .Y(_03572_));
 AO32x1_ASAP7_75t_SL _07081_ (.A1(_03572_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1248),
    .B2(net1905),
    .Y(_03573_));
 INVx1_ASAP7_75t_R _07082_ (.A(_00852_),
    .Y(_03574_));
 AO32x1_ASAP7_75t_R _07083_ (.A1(net339),
    .A2(_01650_),
    .A3(net559),
    .B1(_03574_),
    .B2(net600),
    .Y(_03575_));
 AO32x1_ASAP7_75t_R _07084_ (.A1(_03575_),
    .A2(net507),
    .A3(net507),
    .B1(net1249),
    .B2(net1905),
    .Y(_03576_));
 INVx1_ASAP7_75t_R _07085_ (.A(_00853_),
    .Y(_03577_));
 AO32x1_ASAP7_75t_R _07086_ (.A1(net339),
    .A2(_01651_),
    .A3(net559),
    .B1(_03577_),
    .B2(net600),
    .Y(_03578_));
 AO32x1_ASAP7_75t_SL _07087_ (.A1(_03578_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1250),
    .B2(net1905),
    .Y(_03579_));
 INVx1_ASAP7_75t_R _07088_ (.A(_00854_),
    .Y(_03580_));
 AO32x1_ASAP7_75t_R _07089_ (.A1(net339),
    .A2(_01652_),
    .A3(net471),
    .B1(_03580_),
    .B2(net600),
    .Y(_03581_));
 AO32x1_ASAP7_75t_R _07090_ (.A1(_03581_),
    .A2(net507),
    .A3(net507),
    .B1(net1252),
    .B2(net1905),
    .Y(_03582_));
 INVx1_ASAP7_75t_R _07091_ (.A(_00855_),
    .Y(_03583_));
 AO32x1_ASAP7_75t_R _07092_ (.A1(net339),
    .A2(_01653_),
    .A3(net471),
    .B1(_03583_),
    .B2(net600),
    .Y(_03584_));
 AO32x1_ASAP7_75t_R _07093_ (.A1(_03584_),
    .A2(net507),
    .A3(net507),
    .B1(net1253),
    .B2(net1905),
    .Y(_03585_));
 INVx1_ASAP7_75t_R _07094_ (.A(_00856_),
    .Y(_03586_));
 AO32x1_ASAP7_75t_R _07095_ (.A1(net339),
    .A2(_01654_),
    .A3(net559),
    .B1(_03586_),
    .B2(net600),
    .Y(_03587_));
 AO32x1_ASAP7_75t_SL _07096_ (.A1(_03587_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1254),
    .B2(net1905),
    .Y(_03588_));
 INVx1_ASAP7_75t_R _07097_ (.A(_00857_),
    .Y(_03589_));
 AO32x1_ASAP7_75t_R _07098_ (.A1(net339),
    .A2(_01655_),
    .A3(net559),
    .B1(_03589_),
    .B2(net600),
    .Y(_03590_));
 AO32x1_ASAP7_75t_R _07099_ (.A1(_03590_),
    .A2(net507),
    .A3(net507),
    .B1(net1255),
    .B2(net1905),
    .Y(_03591_));
 INVx1_ASAP7_75t_R _07100_ (.A(_00858_),
    .Y(_03592_));
 AO32x1_ASAP7_75t_R _07101_ (.A1(net339),
    .A2(_01656_),
    .A3(net559),
    .B1(_03592_),
    .B2(net600),
    .Y(_03593_));
 AO32x1_ASAP7_75t_R _07102_ (.A1(_03593_),
    .A2(net507),
    .A3(net507),
    .B1(net1256),
    .B2(net1905),
    .Y(_03594_));
 INVx1_ASAP7_75t_R _07103_ (.A(_00859_),
    .Y(_03595_));
 AO32x1_ASAP7_75t_R _07104_ (.A1(net339),
    .A2(_01657_),
    .A3(net559),
    .B1(_03595_),
    .B2(net600),
    .Y(_03596_));
 AO32x1_ASAP7_75t_R _07105_ (.A1(_03596_),
    .A2(net507),
    .A3(net507),
    .B1(net1257),
    .B2(net1905),
    .Y(_03597_));
 INVx1_ASAP7_75t_R _07106_ (.A(_00860_),
    .Y(_03598_));
 AO32x1_ASAP7_75t_R _07107_ (.A1(net339),
    .A2(_01658_),
    .A3(net559),
    .B1(_03598_),
    .B2(net600),
    .Y(_03599_));
 AO32x1_ASAP7_75t_SL _07108_ (.A1(_03599_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1258),
    .B2(net1905),
    .Y(_03600_));
 INVx1_ASAP7_75t_R _07109_ (.A(_00861_),
    .Y(_03601_));
 AO32x1_ASAP7_75t_R _07110_ (.A1(net339),
    .A2(_01659_),
    .A3(net559),
    .B1(_03601_),
    .B2(net600),
    .Y(_03602_));
 AO32x1_ASAP7_75t_SL _07111_ (.A1(_03602_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1259),
    .B2(net1905),
    .Y(_03603_));
 INVx1_ASAP7_75t_R _07112_ (.A(_00862_),
    .Y(_03604_));
 AO32x1_ASAP7_75t_R _07113_ (.A1(net339),
    .A2(_01660_),
    .A3(net559),
    .B1(_03604_),
    .B2(net600),
    .Y(_03605_));
 AO32x1_ASAP7_75t_SL _07114_ (.A1(_03605_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1260),
    .B2(net1905),
    .Y(_03606_));
 INVx1_ASAP7_75t_R _07115_ (.A(_00863_),
    .Y(_03607_));
 AO32x1_ASAP7_75t_R _07116_ (.A1(net339),
    .A2(_01661_),
    .A3(net559),
    .B1(_03607_),
    .B2(net600),
    .Y(_03608_));
 AO32x1_ASAP7_75t_R _07117_ (.A1(_03608_),
    .A2(net507),
    .A3(net507),
    .B1(net1261),
    .B2(net1905),
    .Y(_03609_));
 INVx1_ASAP7_75t_R _07118_ (.A(_00864_),
    .Y(_03610_));
 AO32x1_ASAP7_75t_R _07119_ (.A1(net339),
    .A2(_01662_),
    .A3(net559),
    .B1(_03610_),
    .B2(net600),
    .Y(_03611_));
 AO32x1_ASAP7_75t_R _07120_ (.A1(_03611_),
    .A2(net507),
    .A3(net507),
    .B1(net1263),
    .B2(net1905),
    .Y(_03612_));
 INVx1_ASAP7_75t_R _07121_ (.A(_00865_),
    .Y(_03613_));
 AO32x1_ASAP7_75t_R _07122_ (.A1(net339),
    .A2(_01663_),
    .A3(net559),
    .B1(_03613_),
    .B2(net600),
    .Y(_03614_));
 AO32x1_ASAP7_75t_R _07123_ (.A1(_03614_),
    .A2(net507),
    .A3(net507),
    .B1(net1264),
    .B2(net1905),
    .Y(_03615_));
 INVx1_ASAP7_75t_R _07124_ (.A(_00866_),
    .Y(_03616_));
 AO32x1_ASAP7_75t_R _07125_ (.A1(net339),
    .A2(_01664_),
    .A3(net559),
    .B1(_03616_),
    .B2(net600),
    .Y(_03617_));
 AO32x1_ASAP7_75t_SL _07126_ (.A1(_03617_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1265),
    .B2(net1905),
    .Y(_03618_));
 INVx1_ASAP7_75t_R _07127_ (.A(_00867_),
    .Y(_03619_));
 AO32x1_ASAP7_75t_R _07128_ (.A1(net339),
    .A2(_01665_),
    .A3(net559),
    .B1(_03619_),
    .B2(net600),
    .Y(_03620_));
 AO32x1_ASAP7_75t_SL _07129_ (.A1(_03620_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1266),
    .B2(net1905),
    .Y(_03621_));
 INVx1_ASAP7_75t_R _07130_ (.A(_00868_),
    .Y(_03622_));
 AO32x1_ASAP7_75t_R _07131_ (.A1(net339),
    .A2(_01666_),
    .A3(net559),
    .B1(_03622_),
    .B2(net600),
    .Y(_03623_));
 AO32x1_ASAP7_75t_SL _07132_ (.A1(_03623_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1267),
    .B2(net1905),
    .Y(_03624_));
 INVx1_ASAP7_75t_R _07133_ (.A(_00869_),
    .Y(_03625_));
 AO32x1_ASAP7_75t_R _07134_ (.A1(net339),
    .A2(_01667_),
    .A3(net559),
    .B1(_03625_),
    .B2(net600),
    .Y(_03626_));
 AO32x1_ASAP7_75t_SL _07135_ (.A1(_03626_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1268),
    .B2(net1905),
    .Y(_03627_));
 INVx1_ASAP7_75t_R _07136_ (.A(_00870_),
    .Y(_03628_));
 AO32x1_ASAP7_75t_R _07137_ (.A1(net339),
    .A2(_01668_),
    .A3(net559),
    .B1(_03628_),
    .B2(net600),
    .Y(_03629_));
 AO32x1_ASAP7_75t_SL _07138_ (.A1(_03629_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1269),
    .B2(net1905),
    .Y(_03630_));
 INVx1_ASAP7_75t_R _07139_ (.A(_00871_),
    .Y(_03631_));
 AO32x1_ASAP7_75t_R _07140_ (.A1(net339),
    .A2(_01669_),
    .A3(net559),
    .B1(_03631_),
    .B2(net600),
    .Y(_03632_));
 AO32x1_ASAP7_75t_SL _07141_ (.A1(_03632_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1270),
    .B2(net1905),
    .Y(_03633_));
 INVx1_ASAP7_75t_R _07142_ (.A(_00872_),
    .Y(_03634_));
 AO32x1_ASAP7_75t_R _07143_ (.A1(net339),
    .A2(_01670_),
    .A3(net465),
    .B1(_03634_),
    .B2(net600),
    .Y(_03635_));
 AO32x1_ASAP7_75t_SL _07144_ (.A1(_03635_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1271),
    .B2(net1905),
    .Y(_03636_));
 INVx1_ASAP7_75t_R _07145_ (.A(_00873_),
    .Y(_03637_));
 AO32x1_ASAP7_75t_R _07146_ (.A1(net339),
    .A2(_01671_),
    .A3(net464),
    .B1(_03637_),
    .B2(net600),
    .Y(_03638_));
 AO32x1_ASAP7_75t_SL _07147_ (.A1(_03638_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1272),
    .B2(net1905),
    .Y(_03639_));
 INVx1_ASAP7_75t_R _07148_ (.A(_00874_),
    .Y(_03640_));
 AO32x1_ASAP7_75t_R _07149_ (.A1(net339),
    .A2(_01672_),
    .A3(net559),
    .B1(_03640_),
    .B2(net600),
    .Y(_03641_));
 AO32x1_ASAP7_75t_SL _07150_ (.A1(_03641_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1274),
    .B2(net1905),
    .Y(_03642_));
 INVx1_ASAP7_75t_R _07151_ (.A(_00875_),
    .Y(_03643_));
 AO32x1_ASAP7_75t_R _07152_ (.A1(net339),
    .A2(_01673_),
    .A3(net559),
    .B1(_03643_),
    .B2(net600),
    .Y(_03644_));
 AO32x1_ASAP7_75t_SL _07153_ (.A1(_03644_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1275),
    .B2(net1905),
    .Y(_03645_));
 INVx1_ASAP7_75t_R _07154_ (.A(_00876_),
    .Y(_03646_));
 AO32x1_ASAP7_75t_R _07155_ (.A1(net339),
    .A2(_01674_),
    .A3(net465),
    .B1(_03646_),
    .B2(net600),
    .Y(_03647_));
 AO32x1_ASAP7_75t_SL _07156_ (.A1(_03647_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1276),
    .B2(net1905),
    .Y(_03648_));
 INVx1_ASAP7_75t_R _07157_ (.A(_00877_),
    .Y(_03649_));
 AO32x1_ASAP7_75t_R _07158_ (.A1(net339),
    .A2(_01675_),
    .A3(net559),
    .B1(_03649_),
    .B2(net600),
    .Y(_03650_));
 AO32x1_ASAP7_75t_SL _07159_ (.A1(_03650_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1277),
    .B2(net1905),
    .Y(_03651_));
 INVx1_ASAP7_75t_R _07160_ (.A(_00878_),
    .Y(_03652_));
 AO32x1_ASAP7_75t_R _07161_ (.A1(net339),
    .A2(_01676_),
    .A3(net464),
    .B1(_03652_),
    .B2(net600),
    .Y(_03653_));
 AO32x1_ASAP7_75t_SL _07162_ (.A1(_03653_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1278),
    .B2(net1905),
    .Y(_03654_));
 INVx1_ASAP7_75t_R _07163_ (.A(_00879_),
    .Y(_03655_));
 AO32x1_ASAP7_75t_R _07164_ (.A1(net339),
    .A2(_01677_),
    .A3(net464),
    .B1(_03655_),
    .B2(net600),
    .Y(_03656_));
 AO32x1_ASAP7_75t_SL _07165_ (.A1(_03656_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1279),
    .B2(net1905),
    .Y(_03657_));
 INVx1_ASAP7_75t_R _07166_ (.A(_00880_),
    .Y(_03658_));
 AO32x1_ASAP7_75t_R _07167_ (.A1(net339),
    .A2(_01678_),
    .A3(net559),
    .B1(_03658_),
    .B2(net600),
    .Y(_03659_));
 AO32x1_ASAP7_75t_L _07168_ (.A1(_03659_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1280),
    .B2(net1905),
    .Y(_03660_));
 INVx1_ASAP7_75t_R _07169_ (.A(_00881_),
    .Y(_03661_));
 AO32x1_ASAP7_75t_R _07170_ (.A1(net339),
    .A2(_01679_),
    .A3(net465),
    .B1(_03661_),
    .B2(net600),
    .Y(_03662_));
 AO32x1_ASAP7_75t_SL _07171_ (.A1(_03662_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1281),
    .B2(net1905),
    .Y(_03663_));
 INVx1_ASAP7_75t_R _07172_ (.A(_00882_),
    .Y(_03664_));
 AO32x1_ASAP7_75t_R _07173_ (.A1(net339),
    .A2(_01680_),
    .A3(net559),
    .B1(_03664_),
    .B2(net600),
    .Y(_03665_));
 AO32x1_ASAP7_75t_SL _07174_ (.A1(_03665_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1282),
    .B2(net1905),
    .Y(_03666_));
 INVx1_ASAP7_75t_R _07175_ (.A(_00883_),
    .Y(_03667_));
 AO32x1_ASAP7_75t_R _07176_ (.A1(net339),
    .A2(_01681_),
    .A3(net464),
    .B1(_03667_),
    .B2(net600),
    .Y(_03668_));
 AO32x1_ASAP7_75t_SL _07177_ (.A1(_03668_),
    .A2(net1909),
    .A3(net1909),
    .B1(net1283),
    .B2(net1905),
    .Y(_03669_));
 INVx1_ASAP7_75t_R _07178_ (.A(_00884_),
    .Y(_03670_));
 AO32x1_ASAP7_75t_R _07179_ (.A1(net339),
    .A2(_01682_),
    .A3(net471),
    .B1(_03670_),
    .B2(net600),
    .Y(_03671_));
 AO32x1_ASAP7_75t_L _07180_ (.A1(_03671_),
    .A2(net502),
    .A3(net502),
    .B1(net1170),
    .B2(net1908),
    .Y(_03672_));
 INVx1_ASAP7_75t_R _07181_ (.A(_00885_),
    .Y(_03673_));
 AO32x1_ASAP7_75t_R _07182_ (.A1(net339),
    .A2(_01683_),
    .A3(net471),
    .B1(_03673_),
    .B2(net600),
    .Y(_03674_));
 AO32x1_ASAP7_75t_L _07183_ (.A1(_03674_),
    .A2(net502),
    .A3(net502),
    .B1(net1171),
    .B2(net1908),
    .Y(_03675_));
 INVx1_ASAP7_75t_R _07184_ (.A(_00886_),
    .Y(_03676_));
 AO32x1_ASAP7_75t_R _07185_ (.A1(net339),
    .A2(_01684_),
    .A3(net471),
    .B1(_03676_),
    .B2(net600),
    .Y(_03677_));
 AO32x1_ASAP7_75t_R _07186_ (.A1(_03677_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1172),
    .B2(net1908),
    .Y(_03678_));
 INVx1_ASAP7_75t_R _07187_ (.A(_00887_),
    .Y(_03679_));
 AO32x1_ASAP7_75t_R _07188_ (.A1(net339),
    .A2(_01685_),
    .A3(net465),
    .B1(_03679_),
    .B2(net600),
    .Y(_03680_));
 AO32x1_ASAP7_75t_L _07189_ (.A1(_03680_),
    .A2(net502),
    .A3(net502),
    .B1(net1173),
    .B2(net1908),
    .Y(_03681_));
 INVx1_ASAP7_75t_R _07190_ (.A(_00888_),
    .Y(_03682_));
 AO32x1_ASAP7_75t_R _07191_ (.A1(_03362_),
    .A2(_01686_),
    .A3(net558),
    .B1(_03682_),
    .B2(net348),
    .Y(_03683_));
 AO32x1_ASAP7_75t_SL _07192_ (.A1(_03683_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1174),
    .B2(net1908),
    .Y(_03684_));
 INVx1_ASAP7_75t_R _07193_ (.A(_00889_),
    .Y(_03685_));
 AO32x1_ASAP7_75t_R _07194_ (.A1(_03362_),
    .A2(_01687_),
    .A3(net471),
    .B1(_03685_),
    .B2(net348),
    .Y(_03686_));
 AO32x1_ASAP7_75t_SL _07195_ (.A1(_03686_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1175),
    .B2(net1908),
    .Y(_03687_));
 INVx1_ASAP7_75t_R _07196_ (.A(_00890_),
    .Y(_03688_));
 AO32x1_ASAP7_75t_R _07197_ (.A1(_03362_),
    .A2(_01688_),
    .A3(net471),
    .B1(_03688_),
    .B2(net348),
    .Y(_03689_));
 AO32x1_ASAP7_75t_L _07198_ (.A1(_03689_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1176),
    .B2(net1908),
    .Y(_03690_));
 INVx1_ASAP7_75t_R _07199_ (.A(_00891_),
    .Y(_03691_));
 AO32x1_ASAP7_75t_R _07200_ (.A1(_03362_),
    .A2(_01689_),
    .A3(net471),
    .B1(_03691_),
    .B2(net348),
    .Y(_03692_));
 AO32x1_ASAP7_75t_SL _07201_ (.A1(_03692_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1177),
    .B2(net1908),
    .Y(_03693_));
 INVx1_ASAP7_75t_R _07202_ (.A(_00892_),
    .Y(_03694_));
 AO32x1_ASAP7_75t_R _07203_ (.A1(_03362_),
    .A2(_01690_),
    .A3(net471),
    .B1(_03694_),
    .B2(net348),
    .Y(_03695_));
 AO32x1_ASAP7_75t_SL _07204_ (.A1(_03695_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1178),
    .B2(net1908),
    .Y(_03696_));
 INVx1_ASAP7_75t_R _07205_ (.A(_00893_),
    .Y(_03697_));
 AO32x1_ASAP7_75t_R _07206_ (.A1(_03362_),
    .A2(_01691_),
    .A3(net471),
    .B1(_03697_),
    .B2(net348),
    .Y(_03698_));
 AO32x1_ASAP7_75t_SL _07207_ (.A1(_03698_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1179),
    .B2(net1908),
    .Y(_03699_));
 INVx1_ASAP7_75t_R _07208_ (.A(_00894_),
    .Y(_03700_));
 AO32x1_ASAP7_75t_R _07209_ (.A1(_03362_),
    .A2(_01692_),
    .A3(net558),
    .B1(_03700_),
    .B2(net348),
    .Y(_03701_));
 AO32x1_ASAP7_75t_SL _07210_ (.A1(_03701_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1181),
    .B2(net1908),
    .Y(_03702_));
 INVx1_ASAP7_75t_R _07211_ (.A(_00895_),
    .Y(_03703_));
 AO32x1_ASAP7_75t_R _07212_ (.A1(_03362_),
    .A2(_01693_),
    .A3(net558),
    .B1(_03703_),
    .B2(net348),
    .Y(_03704_));
 AO32x1_ASAP7_75t_SL _07213_ (.A1(_03704_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1182),
    .B2(net1908),
    .Y(_03705_));
 INVx1_ASAP7_75t_R _07214_ (.A(_00896_),
    .Y(_03706_));
 AO32x1_ASAP7_75t_R _07215_ (.A1(_03362_),
    .A2(_01694_),
    .A3(net471),
    .B1(_03706_),
    .B2(net348),
    .Y(_03707_));
 AO32x1_ASAP7_75t_SL _07216_ (.A1(_03707_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1183),
    .B2(net1908),
    .Y(_03708_));
 INVx1_ASAP7_75t_R _07217_ (.A(_00897_),
    .Y(_03709_));
 AO32x1_ASAP7_75t_R _07218_ (.A1(_03362_),
    .A2(_01695_),
    .A3(net558),
    .B1(_03709_),
    .B2(net348),
    .Y(_03710_));
 AO32x1_ASAP7_75t_SL _07219_ (.A1(_03710_),
    .A2(net2402),
    .A3(net2402),
    .B1(net1184),
    .B2(net1908),
    .Y(_03711_));
 INVx1_ASAP7_75t_R _07220_ (.A(_00898_),
    .Y(_03712_));
 AO32x1_ASAP7_75t_R _07221_ (.A1(net339),
    .A2(_01696_),
    .A3(net471),
    .B1(_03712_),
    .B2(net600),
    .Y(_03713_));
 AO32x1_ASAP7_75t_L _07222_ (.A1(_03713_),
    .A2(net502),
    .A3(net502),
    .B1(net1185),
    .B2(net1908),
    .Y(_03714_));
 INVx1_ASAP7_75t_R _07223_ (.A(_00899_),
    .Y(_03715_));
 AO32x1_ASAP7_75t_R _07224_ (.A1(net339),
    .A2(_01697_),
    .A3(net471),
    .B1(_03715_),
    .B2(net600),
    .Y(_03716_));
 AO32x1_ASAP7_75t_R _07225_ (.A1(_03716_),
    .A2(net1906),
    .A3(net1906),
    .B1(net1186),
    .B2(net1908),
    .Y(_03717_));
 NOR2x1_ASAP7_75t_R _07226_ (.A(_01312_),
    .B(_01313_),
    .Y(_03718_));
 OR2x4_ASAP7_75t_R _07227_ (.A(_03718_),
    .B(net447),
    .Y(_03719_));
 INVx4_ASAP7_75t_R _07228_ (.A(_03719_),
    .Y(_03720_));
 AO32x1_ASAP7_75t_R _07229_ (.A1(net489),
    .A2(_01582_),
    .A3(net426),
    .B1(_03363_),
    .B2(net482),
    .Y(_03721_));
 AO32x1_ASAP7_75t_R _07230_ (.A1(_03719_),
    .A2(_01583_),
    .A3(net461),
    .B1(_03373_),
    .B2(_03720_),
    .Y(_03722_));
 AO32x1_ASAP7_75t_R _07231_ (.A1(net489),
    .A2(_01584_),
    .A3(net426),
    .B1(_03376_),
    .B2(net482),
    .Y(_03723_));
 AO32x1_ASAP7_75t_R _07232_ (.A1(net489),
    .A2(_01585_),
    .A3(net426),
    .B1(_03379_),
    .B2(net482),
    .Y(_03724_));
 AO32x1_ASAP7_75t_R _07233_ (.A1(_03719_),
    .A2(_01586_),
    .A3(net461),
    .B1(_03382_),
    .B2(_03720_),
    .Y(_03725_));
 AO32x1_ASAP7_75t_R _07234_ (.A1(_03719_),
    .A2(_01587_),
    .A3(net461),
    .B1(_03385_),
    .B2(_03720_),
    .Y(_03726_));
 AO32x1_ASAP7_75t_R _07235_ (.A1(net489),
    .A2(_01588_),
    .A3(net426),
    .B1(_03388_),
    .B2(net482),
    .Y(_03727_));
 AO32x1_ASAP7_75t_R _07236_ (.A1(net489),
    .A2(_01589_),
    .A3(net426),
    .B1(_03391_),
    .B2(net482),
    .Y(_03728_));
 AO32x1_ASAP7_75t_R _07237_ (.A1(_03719_),
    .A2(_01590_),
    .A3(net461),
    .B1(_03394_),
    .B2(_03720_),
    .Y(_03729_));
 AO32x1_ASAP7_75t_R _07238_ (.A1(net489),
    .A2(_01591_),
    .A3(net461),
    .B1(_03397_),
    .B2(net482),
    .Y(_03730_));
 AO32x1_ASAP7_75t_R _07239_ (.A1(net489),
    .A2(_01592_),
    .A3(net426),
    .B1(_03400_),
    .B2(net482),
    .Y(_03731_));
 AO32x1_ASAP7_75t_R _07240_ (.A1(net489),
    .A2(_01593_),
    .A3(net461),
    .B1(_03403_),
    .B2(net482),
    .Y(_03732_));
 AO32x1_ASAP7_75t_R _07241_ (.A1(net489),
    .A2(_01594_),
    .A3(net426),
    .B1(_03406_),
    .B2(net482),
    .Y(_03733_));
 AO32x1_ASAP7_75t_R _07242_ (.A1(net489),
    .A2(_01595_),
    .A3(net426),
    .B1(_03409_),
    .B2(net482),
    .Y(_03734_));
 AO32x1_ASAP7_75t_R _07243_ (.A1(_03719_),
    .A2(_01596_),
    .A3(net558),
    .B1(_03412_),
    .B2(_03720_),
    .Y(_03735_));
 AO32x1_ASAP7_75t_R _07244_ (.A1(net481),
    .A2(_01597_),
    .A3(net558),
    .B1(_03415_),
    .B2(_03720_),
    .Y(_03736_));
 AO32x1_ASAP7_75t_R _07245_ (.A1(_03719_),
    .A2(_01598_),
    .A3(net461),
    .B1(_03418_),
    .B2(_03720_),
    .Y(_03737_));
 AO32x1_ASAP7_75t_R _07246_ (.A1(net489),
    .A2(_01599_),
    .A3(net426),
    .B1(_03421_),
    .B2(net482),
    .Y(_03738_));
 AO32x1_ASAP7_75t_R _07247_ (.A1(net481),
    .A2(_01600_),
    .A3(net558),
    .B1(_03424_),
    .B2(_03720_),
    .Y(_03739_));
 AO32x1_ASAP7_75t_R _07248_ (.A1(_03719_),
    .A2(_01601_),
    .A3(net461),
    .B1(_03427_),
    .B2(_03720_),
    .Y(_03740_));
 AO32x1_ASAP7_75t_R _07249_ (.A1(net481),
    .A2(_01602_),
    .A3(net558),
    .B1(_03430_),
    .B2(_03720_),
    .Y(_03741_));
 AO32x1_ASAP7_75t_R _07250_ (.A1(_03719_),
    .A2(_01603_),
    .A3(net461),
    .B1(_03433_),
    .B2(_03720_),
    .Y(_03742_));
 AO32x1_ASAP7_75t_R _07251_ (.A1(_03719_),
    .A2(_01604_),
    .A3(net461),
    .B1(_03436_),
    .B2(_03720_),
    .Y(_03743_));
 AO32x1_ASAP7_75t_R _07252_ (.A1(_03719_),
    .A2(_01605_),
    .A3(net558),
    .B1(_03439_),
    .B2(_03720_),
    .Y(_03744_));
 AO32x1_ASAP7_75t_R _07253_ (.A1(_03719_),
    .A2(_01606_),
    .A3(net461),
    .B1(_03442_),
    .B2(_03720_),
    .Y(_03745_));
 AO32x1_ASAP7_75t_R _07254_ (.A1(net481),
    .A2(_01607_),
    .A3(net471),
    .B1(_03445_),
    .B2(_03720_),
    .Y(_03746_));
 AO32x1_ASAP7_75t_R _07255_ (.A1(_03719_),
    .A2(_01608_),
    .A3(net461),
    .B1(_03448_),
    .B2(_03720_),
    .Y(_03747_));
 AO32x1_ASAP7_75t_R _07256_ (.A1(net481),
    .A2(_01609_),
    .A3(net558),
    .B1(_03451_),
    .B2(_03720_),
    .Y(_03748_));
 AO32x1_ASAP7_75t_R _07257_ (.A1(net481),
    .A2(_01610_),
    .A3(net471),
    .B1(_03454_),
    .B2(_03720_),
    .Y(_03749_));
 AO32x1_ASAP7_75t_R _07258_ (.A1(_03719_),
    .A2(_01611_),
    .A3(net461),
    .B1(_03457_),
    .B2(_03720_),
    .Y(_03750_));
 AO32x1_ASAP7_75t_R _07259_ (.A1(_03719_),
    .A2(_01612_),
    .A3(net461),
    .B1(_03460_),
    .B2(_03720_),
    .Y(_03751_));
 AO32x1_ASAP7_75t_R _07260_ (.A1(net481),
    .A2(_01613_),
    .A3(net471),
    .B1(_03463_),
    .B2(net488),
    .Y(_03752_));
 AO32x1_ASAP7_75t_R _07261_ (.A1(_03719_),
    .A2(_01614_),
    .A3(net461),
    .B1(_03466_),
    .B2(_03720_),
    .Y(_03753_));
 AO32x1_ASAP7_75t_R _07262_ (.A1(net481),
    .A2(_01615_),
    .A3(net558),
    .B1(_03469_),
    .B2(_03720_),
    .Y(_03754_));
 AO32x1_ASAP7_75t_R _07263_ (.A1(net481),
    .A2(_01616_),
    .A3(net471),
    .B1(_03472_),
    .B2(net488),
    .Y(_03755_));
 AO32x1_ASAP7_75t_R _07264_ (.A1(_03719_),
    .A2(_01617_),
    .A3(net461),
    .B1(_03475_),
    .B2(_03720_),
    .Y(_03756_));
 AO32x1_ASAP7_75t_R _07265_ (.A1(net481),
    .A2(_01618_),
    .A3(net471),
    .B1(_03478_),
    .B2(net488),
    .Y(_03757_));
 AO32x1_ASAP7_75t_R _07266_ (.A1(_03719_),
    .A2(_01619_),
    .A3(net461),
    .B1(_03481_),
    .B2(_03720_),
    .Y(_03758_));
 AO32x1_ASAP7_75t_R _07267_ (.A1(_03719_),
    .A2(_01620_),
    .A3(net461),
    .B1(_03484_),
    .B2(_03720_),
    .Y(_03759_));
 AO32x1_ASAP7_75t_R _07268_ (.A1(net481),
    .A2(_01621_),
    .A3(net471),
    .B1(_03487_),
    .B2(_03720_),
    .Y(_03760_));
 AO32x1_ASAP7_75t_R _07269_ (.A1(net481),
    .A2(_01622_),
    .A3(net465),
    .B1(_03490_),
    .B2(net488),
    .Y(_03761_));
 AO32x1_ASAP7_75t_R _07270_ (.A1(_03719_),
    .A2(_01623_),
    .A3(net461),
    .B1(_03493_),
    .B2(_03720_),
    .Y(_03762_));
 AO32x1_ASAP7_75t_R _07271_ (.A1(net481),
    .A2(_01624_),
    .A3(net558),
    .B1(_03496_),
    .B2(_03720_),
    .Y(_03763_));
 AO32x1_ASAP7_75t_R _07272_ (.A1(_03719_),
    .A2(_01625_),
    .A3(net558),
    .B1(_03499_),
    .B2(_03720_),
    .Y(_03764_));
 AO32x1_ASAP7_75t_R _07273_ (.A1(_03719_),
    .A2(_01626_),
    .A3(net461),
    .B1(_03502_),
    .B2(_03720_),
    .Y(_03765_));
 AO32x1_ASAP7_75t_R _07274_ (.A1(net481),
    .A2(_01627_),
    .A3(net471),
    .B1(_03505_),
    .B2(net488),
    .Y(_03766_));
 AO32x1_ASAP7_75t_R _07275_ (.A1(net481),
    .A2(_01628_),
    .A3(net558),
    .B1(_03508_),
    .B2(_03720_),
    .Y(_03767_));
 AO32x1_ASAP7_75t_R _07276_ (.A1(_03719_),
    .A2(_01629_),
    .A3(net461),
    .B1(_03511_),
    .B2(_03720_),
    .Y(_03768_));
 AO32x1_ASAP7_75t_R _07277_ (.A1(net481),
    .A2(_01630_),
    .A3(net469),
    .B1(_03514_),
    .B2(_03720_),
    .Y(_03769_));
 AO32x1_ASAP7_75t_R _07278_ (.A1(_03719_),
    .A2(_01631_),
    .A3(net461),
    .B1(_03517_),
    .B2(_03720_),
    .Y(_03770_));
 AO32x1_ASAP7_75t_R _07279_ (.A1(net481),
    .A2(_01632_),
    .A3(net471),
    .B1(_03520_),
    .B2(net488),
    .Y(_03771_));
 AO32x1_ASAP7_75t_R _07280_ (.A1(net481),
    .A2(_01633_),
    .A3(net471),
    .B1(_03523_),
    .B2(net488),
    .Y(_03772_));
 AO32x1_ASAP7_75t_R _07281_ (.A1(net481),
    .A2(_01634_),
    .A3(net465),
    .B1(_03526_),
    .B2(net488),
    .Y(_03773_));
 AO32x1_ASAP7_75t_R _07282_ (.A1(net481),
    .A2(_01635_),
    .A3(net471),
    .B1(_03529_),
    .B2(net488),
    .Y(_03774_));
 AO32x1_ASAP7_75t_R _07283_ (.A1(net481),
    .A2(_01636_),
    .A3(net469),
    .B1(_03532_),
    .B2(_03720_),
    .Y(_03775_));
 AO32x1_ASAP7_75t_R _07284_ (.A1(net481),
    .A2(_01637_),
    .A3(net469),
    .B1(_03535_),
    .B2(_03720_),
    .Y(_03776_));
 AO32x1_ASAP7_75t_R _07285_ (.A1(net481),
    .A2(_01638_),
    .A3(net465),
    .B1(_03538_),
    .B2(net488),
    .Y(_03777_));
 AO32x1_ASAP7_75t_R _07286_ (.A1(net481),
    .A2(_01639_),
    .A3(net465),
    .B1(_03541_),
    .B2(net488),
    .Y(_03778_));
 AO32x1_ASAP7_75t_R _07287_ (.A1(net481),
    .A2(_01640_),
    .A3(net465),
    .B1(_03544_),
    .B2(net488),
    .Y(_03779_));
 AO32x1_ASAP7_75t_R _07288_ (.A1(net484),
    .A2(_01641_),
    .A3(net465),
    .B1(_03547_),
    .B2(net488),
    .Y(_03780_));
 AO32x1_ASAP7_75t_R _07289_ (.A1(net484),
    .A2(_01642_),
    .A3(net465),
    .B1(_03550_),
    .B2(net488),
    .Y(_03781_));
 AO32x1_ASAP7_75t_R _07290_ (.A1(net484),
    .A2(_01643_),
    .A3(net465),
    .B1(_03553_),
    .B2(net488),
    .Y(_03782_));
 AO32x1_ASAP7_75t_R _07291_ (.A1(net484),
    .A2(_01644_),
    .A3(net465),
    .B1(_03556_),
    .B2(net488),
    .Y(_03783_));
 AO32x1_ASAP7_75t_R _07292_ (.A1(net484),
    .A2(_01645_),
    .A3(net465),
    .B1(_03559_),
    .B2(net488),
    .Y(_03784_));
 AO32x1_ASAP7_75t_R _07293_ (.A1(net481),
    .A2(_01646_),
    .A3(net471),
    .B1(_03562_),
    .B2(net488),
    .Y(_03785_));
 AO32x1_ASAP7_75t_R _07294_ (.A1(net481),
    .A2(_01647_),
    .A3(net471),
    .B1(_03565_),
    .B2(net488),
    .Y(_03786_));
 AO32x1_ASAP7_75t_R _07295_ (.A1(net481),
    .A2(_01648_),
    .A3(net471),
    .B1(_03568_),
    .B2(net488),
    .Y(_03787_));
 AO32x1_ASAP7_75t_R _07296_ (.A1(net484),
    .A2(_01649_),
    .A3(net559),
    .B1(_03571_),
    .B2(net488),
    .Y(_03788_));
 AO32x1_ASAP7_75t_R _07297_ (.A1(net484),
    .A2(_01650_),
    .A3(net465),
    .B1(_03574_),
    .B2(net488),
    .Y(_03789_));
 AO32x1_ASAP7_75t_R _07298_ (.A1(net481),
    .A2(_01651_),
    .A3(net471),
    .B1(_03577_),
    .B2(net488),
    .Y(_03790_));
 AO32x1_ASAP7_75t_R _07299_ (.A1(net481),
    .A2(_01652_),
    .A3(net471),
    .B1(_03580_),
    .B2(net488),
    .Y(_03791_));
 AO32x1_ASAP7_75t_R _07300_ (.A1(net481),
    .A2(_01653_),
    .A3(net471),
    .B1(_03583_),
    .B2(net488),
    .Y(_03792_));
 AO32x1_ASAP7_75t_R _07301_ (.A1(net484),
    .A2(_01654_),
    .A3(net559),
    .B1(_03586_),
    .B2(net488),
    .Y(_03793_));
 AO32x1_ASAP7_75t_R _07302_ (.A1(net484),
    .A2(_01655_),
    .A3(net559),
    .B1(_03589_),
    .B2(net488),
    .Y(_03794_));
 AO32x1_ASAP7_75t_R _07303_ (.A1(net484),
    .A2(_01656_),
    .A3(net559),
    .B1(_03592_),
    .B2(net488),
    .Y(_03795_));
 AO32x1_ASAP7_75t_R _07304_ (.A1(net484),
    .A2(_01657_),
    .A3(net559),
    .B1(_03595_),
    .B2(net488),
    .Y(_03796_));
 AO32x1_ASAP7_75t_R _07305_ (.A1(net484),
    .A2(_01658_),
    .A3(net559),
    .B1(_03598_),
    .B2(net488),
    .Y(_03797_));
 AO32x1_ASAP7_75t_R _07306_ (.A1(net484),
    .A2(_01659_),
    .A3(net559),
    .B1(_03601_),
    .B2(net488),
    .Y(_03798_));
 AO32x1_ASAP7_75t_R _07307_ (.A1(net484),
    .A2(_01660_),
    .A3(net559),
    .B1(_03604_),
    .B2(net488),
    .Y(_03799_));
 AO32x1_ASAP7_75t_R _07308_ (.A1(net484),
    .A2(_01661_),
    .A3(net559),
    .B1(_03607_),
    .B2(net488),
    .Y(_03800_));
 AO32x1_ASAP7_75t_R _07309_ (.A1(net484),
    .A2(_01662_),
    .A3(net464),
    .B1(_03610_),
    .B2(net488),
    .Y(_03801_));
 AO32x1_ASAP7_75t_R _07310_ (.A1(net484),
    .A2(_01663_),
    .A3(net559),
    .B1(_03613_),
    .B2(net488),
    .Y(_03802_));
 AO32x1_ASAP7_75t_R _07311_ (.A1(net484),
    .A2(_01664_),
    .A3(net559),
    .B1(_03616_),
    .B2(net488),
    .Y(_03803_));
 AO32x1_ASAP7_75t_R _07312_ (.A1(net484),
    .A2(_01665_),
    .A3(net464),
    .B1(_03619_),
    .B2(net488),
    .Y(_03804_));
 AO32x1_ASAP7_75t_R _07313_ (.A1(net484),
    .A2(_01666_),
    .A3(net464),
    .B1(_03622_),
    .B2(net488),
    .Y(_03805_));
 AO32x1_ASAP7_75t_R _07314_ (.A1(net484),
    .A2(_01667_),
    .A3(net559),
    .B1(_03625_),
    .B2(net488),
    .Y(_03806_));
 AO32x1_ASAP7_75t_R _07315_ (.A1(net484),
    .A2(_01668_),
    .A3(net464),
    .B1(_03628_),
    .B2(net488),
    .Y(_03807_));
 AO32x1_ASAP7_75t_R _07316_ (.A1(net484),
    .A2(_01669_),
    .A3(net559),
    .B1(_03631_),
    .B2(net488),
    .Y(_03808_));
 AO32x1_ASAP7_75t_R _07317_ (.A1(net484),
    .A2(_01670_),
    .A3(net465),
    .B1(_03634_),
    .B2(net488),
    .Y(_03809_));
 AO32x1_ASAP7_75t_R _07318_ (.A1(net484),
    .A2(_01671_),
    .A3(net464),
    .B1(_03637_),
    .B2(net488),
    .Y(_03810_));
 AO32x1_ASAP7_75t_R _07319_ (.A1(net484),
    .A2(_01672_),
    .A3(net464),
    .B1(_03640_),
    .B2(net488),
    .Y(_03811_));
 AO32x1_ASAP7_75t_R _07320_ (.A1(net484),
    .A2(_01673_),
    .A3(net464),
    .B1(_03643_),
    .B2(net488),
    .Y(_03812_));
 AO32x1_ASAP7_75t_R _07321_ (.A1(net484),
    .A2(_01674_),
    .A3(net465),
    .B1(_03646_),
    .B2(net488),
    .Y(_03813_));
 AO32x1_ASAP7_75t_R _07322_ (.A1(net484),
    .A2(_01675_),
    .A3(net464),
    .B1(_03649_),
    .B2(net488),
    .Y(_03814_));
 AO32x1_ASAP7_75t_R _07323_ (.A1(net484),
    .A2(_01676_),
    .A3(net464),
    .B1(_03652_),
    .B2(net488),
    .Y(_03815_));
 AO32x1_ASAP7_75t_R _07324_ (.A1(net484),
    .A2(_01677_),
    .A3(net464),
    .B1(_03655_),
    .B2(net488),
    .Y(_03816_));
 AO32x1_ASAP7_75t_R _07325_ (.A1(net484),
    .A2(_01678_),
    .A3(net464),
    .B1(_03658_),
    .B2(net488),
    .Y(_03817_));
 AO32x1_ASAP7_75t_R _07326_ (.A1(net484),
    .A2(_01679_),
    .A3(net465),
    .B1(_03661_),
    .B2(net488),
    .Y(_03818_));
 AO32x1_ASAP7_75t_R _07327_ (.A1(net484),
    .A2(_01680_),
    .A3(net464),
    .B1(_03664_),
    .B2(net488),
    .Y(_03819_));
 AO32x1_ASAP7_75t_R _07328_ (.A1(net484),
    .A2(_01681_),
    .A3(net464),
    .B1(_03667_),
    .B2(net488),
    .Y(_03820_));
 AO32x1_ASAP7_75t_R _07329_ (.A1(net481),
    .A2(_01682_),
    .A3(net471),
    .B1(_03670_),
    .B2(net488),
    .Y(_03821_));
 AO32x1_ASAP7_75t_R _07330_ (.A1(net481),
    .A2(_01683_),
    .A3(net471),
    .B1(_03673_),
    .B2(net488),
    .Y(_03822_));
 AO32x1_ASAP7_75t_R _07331_ (.A1(net481),
    .A2(_01684_),
    .A3(net471),
    .B1(_03676_),
    .B2(net488),
    .Y(_03823_));
 AO32x1_ASAP7_75t_R _07332_ (.A1(net481),
    .A2(_01685_),
    .A3(net471),
    .B1(_03679_),
    .B2(net488),
    .Y(_03824_));
 AO32x1_ASAP7_75t_R _07333_ (.A1(net481),
    .A2(_01686_),
    .A3(net558),
    .B1(_03682_),
    .B2(_03720_),
    .Y(_03825_));
 AO32x1_ASAP7_75t_R _07334_ (.A1(net481),
    .A2(_01687_),
    .A3(net471),
    .B1(_03685_),
    .B2(_03720_),
    .Y(_03826_));
 AO32x1_ASAP7_75t_R _07335_ (.A1(net481),
    .A2(_01688_),
    .A3(net471),
    .B1(_03688_),
    .B2(_03720_),
    .Y(_03827_));
 AO32x1_ASAP7_75t_R _07336_ (.A1(net481),
    .A2(_01689_),
    .A3(net471),
    .B1(_03691_),
    .B2(_03720_),
    .Y(_03828_));
 AO32x1_ASAP7_75t_R _07337_ (.A1(net481),
    .A2(_01690_),
    .A3(net471),
    .B1(_03694_),
    .B2(_03720_),
    .Y(_03829_));
 AO32x1_ASAP7_75t_R _07338_ (.A1(net481),
    .A2(_01691_),
    .A3(net471),
    .B1(_03697_),
    .B2(_03720_),
    .Y(_03830_));
 AO32x1_ASAP7_75t_R _07339_ (.A1(net481),
    .A2(_01692_),
    .A3(net558),
    .B1(_03700_),
    .B2(_03720_),
    .Y(_03831_));
 AO32x1_ASAP7_75t_R _07340_ (.A1(net481),
    .A2(_01693_),
    .A3(net558),
    .B1(_03703_),
    .B2(_03720_),
    .Y(_03832_));
 AO32x1_ASAP7_75t_R _07341_ (.A1(net481),
    .A2(_01694_),
    .A3(net558),
    .B1(_03706_),
    .B2(_03720_),
    .Y(_03833_));
 AO32x1_ASAP7_75t_R _07342_ (.A1(net481),
    .A2(_01695_),
    .A3(net558),
    .B1(_03709_),
    .B2(_03720_),
    .Y(_03834_));
 AO32x1_ASAP7_75t_R _07343_ (.A1(net481),
    .A2(_01696_),
    .A3(net471),
    .B1(_03712_),
    .B2(_03720_),
    .Y(_03835_));
 AO32x1_ASAP7_75t_R _07344_ (.A1(net481),
    .A2(_01697_),
    .A3(net471),
    .B1(_03715_),
    .B2(net488),
    .Y(_03836_));
 AND2x2_ASAP7_75t_R _07345_ (.A(_00358_),
    .B(net552),
    .Y(_03837_));
 INVx1_ASAP7_75t_R _07346_ (.A(_03837_),
    .Y(_03838_));
 AO32x1_ASAP7_75t_R _07347_ (.A1(_03838_),
    .A2(net419),
    .A3(net295),
    .B1(_02000_),
    .B2(_03837_),
    .Y(_03839_));
 AO332x1_ASAP7_75t_R _07348_ (.A1(_02001_),
    .A2(_03837_),
    .A3(_03837_),
    .B1(net298),
    .B2(net296),
    .B3(_03838_),
    .C1(net299),
    .C2(net297),
    .Y(_03840_));
 AND2x2_ASAP7_75t_R _07349_ (.A(net419),
    .B(_03840_),
    .Y(_03841_));
 AND2x2_ASAP7_75t_R _07350_ (.A(net296),
    .B(net299),
    .Y(_03842_));
 AND2x2_ASAP7_75t_R _07351_ (.A(net300),
    .B(_03842_),
    .Y(_03843_));
 INVx1_ASAP7_75t_R _07352_ (.A(_03843_),
    .Y(_03844_));
 OA211x2_ASAP7_75t_R _07353_ (.A1(_03842_),
    .A2(net300),
    .B(net419),
    .C(_03844_),
    .Y(_03845_));
 AO32x1_ASAP7_75t_R _07354_ (.A1(_03845_),
    .A2(_03838_),
    .A3(_03838_),
    .B1(_02002_),
    .B2(_03837_),
    .Y(_03846_));
 AND2x2_ASAP7_75t_R _07355_ (.A(net301),
    .B(_03843_),
    .Y(_03847_));
 INVx1_ASAP7_75t_R _07356_ (.A(_03847_),
    .Y(_03848_));
 OA211x2_ASAP7_75t_R _07357_ (.A1(_03843_),
    .A2(net301),
    .B(_03848_),
    .C(net419),
    .Y(_03849_));
 AO32x1_ASAP7_75t_R _07358_ (.A1(_03849_),
    .A2(_03838_),
    .A3(_03838_),
    .B1(_02003_),
    .B2(_03837_),
    .Y(_03850_));
 OR2x2_ASAP7_75t_R _07359_ (.A(_03848_),
    .B(_00904_),
    .Y(_03851_));
 OA211x2_ASAP7_75t_R _07360_ (.A1(_03847_),
    .A2(_02004_),
    .B(_03851_),
    .C(net419),
    .Y(_03852_));
 AO32x1_ASAP7_75t_R _07361_ (.A1(_03852_),
    .A2(_03838_),
    .A3(_03838_),
    .B1(_02004_),
    .B2(_03837_),
    .Y(_03853_));
 XOR2x2_ASAP7_75t_R _07362_ (.A(_03851_),
    .B(_00905_),
    .Y(_03854_));
 AO32x1_ASAP7_75t_R _07363_ (.A1(_03854_),
    .A2(net419),
    .A3(_01990_),
    .B1(_02005_),
    .B2(_03837_),
    .Y(_03855_));
 OR2x2_ASAP7_75t_R _07364_ (.A(net594),
    .B(net387),
    .Y(_03856_));
 INVx1_ASAP7_75t_R _07365_ (.A(_03856_),
    .Y(_03857_));
 AO32x1_ASAP7_75t_R _07366_ (.A1(_03856_),
    .A2(net419),
    .A3(_01994_),
    .B1(net302),
    .B2(_03857_),
    .Y(_03858_));
 AND2x2_ASAP7_75t_R _07367_ (.A(net302),
    .B(_01995_),
    .Y(_03859_));
 INVx1_ASAP7_75t_R _07368_ (.A(_03859_),
    .Y(_03860_));
 OA211x2_ASAP7_75t_R _07369_ (.A1(_01995_),
    .A2(net302),
    .B(net419),
    .C(_03860_),
    .Y(_03861_));
 AO32x1_ASAP7_75t_R _07370_ (.A1(_03861_),
    .A2(_03856_),
    .A3(_03856_),
    .B1(_01995_),
    .B2(_03857_),
    .Y(_03862_));
 AND2x2_ASAP7_75t_R _07371_ (.A(net308),
    .B(_03859_),
    .Y(_03863_));
 AO332x1_ASAP7_75t_R _07372_ (.A1(net308),
    .A2(_03857_),
    .A3(_03857_),
    .B1(_01996_),
    .B2(_03859_),
    .B3(_03856_),
    .C1(net308),
    .C2(_03860_),
    .Y(_03864_));
 AND2x2_ASAP7_75t_R _07373_ (.A(net419),
    .B(_03864_),
    .Y(_03865_));
 AND2x2_ASAP7_75t_R _07374_ (.A(net309),
    .B(_03863_),
    .Y(_03866_));
 INVx1_ASAP7_75t_R _07375_ (.A(_03866_),
    .Y(_03867_));
 OA211x2_ASAP7_75t_R _07376_ (.A1(_03863_),
    .A2(net309),
    .B(_03867_),
    .C(net419),
    .Y(_03868_));
 AO32x1_ASAP7_75t_R _07377_ (.A1(_03868_),
    .A2(_03856_),
    .A3(_03856_),
    .B1(_01997_),
    .B2(_03857_),
    .Y(_03869_));
 OR2x2_ASAP7_75t_R _07378_ (.A(_03867_),
    .B(_01998_),
    .Y(_03870_));
 OA211x2_ASAP7_75t_R _07379_ (.A1(_03866_),
    .A2(net311),
    .B(_03870_),
    .C(net419),
    .Y(_03871_));
 AO32x1_ASAP7_75t_R _07380_ (.A1(_03871_),
    .A2(_03856_),
    .A3(_03856_),
    .B1(net311),
    .B2(_03857_),
    .Y(_03872_));
 XOR2x2_ASAP7_75t_R _07381_ (.A(_03870_),
    .B(_00911_),
    .Y(_03873_));
 AO32x1_ASAP7_75t_R _07382_ (.A1(_03873_),
    .A2(_03856_),
    .A3(net419),
    .B1(_01999_),
    .B2(_03857_),
    .Y(_03874_));
 AND2x4_ASAP7_75t_SL _07383_ (.A(net757),
    .B(_02025_),
    .Y(_03875_));
 OAI22x1_ASAP7_75t_SL _07384_ (.A1(_03875_),
    .A2(_02024_),
    .B1(net2633),
    .B2(_01317_),
    .Y(_03876_));
 AND2x6_ASAP7_75t_SL _07385_ (.A(net619),
    .B(net2435),
    .Y(_03877_));
 INVx4_ASAP7_75t_SL _07387_ (.A(_03875_),
    .Y(_03879_));
 INVx1_ASAP7_75t_R _07388_ (.A(_01028_),
    .Y(_03880_));
 AND2x2_ASAP7_75t_SL _07389_ (.A(net2619),
    .B(net381),
    .Y(_03881_));
 AO32x1_ASAP7_75t_L _07390_ (.A1(net622),
    .A2(_01710_),
    .A3(net375),
    .B1(_03880_),
    .B2(net350),
    .Y(_03882_));
 AO32x1_ASAP7_75t_SL _07391_ (.A1(net1911),
    .A2(_03882_),
    .A3(_03882_),
    .B1(net818),
    .B2(net1912),
    .Y(_03883_));
 INVx1_ASAP7_75t_R _07392_ (.A(_01029_),
    .Y(_03884_));
 AO32x1_ASAP7_75t_L _07393_ (.A1(net622),
    .A2(_01711_),
    .A3(net375),
    .B1(_03884_),
    .B2(net350),
    .Y(_03885_));
 AO32x1_ASAP7_75t_SL _07394_ (.A1(net1911),
    .A2(_03885_),
    .A3(_03885_),
    .B1(net845),
    .B2(net1912),
    .Y(_03886_));
 INVx1_ASAP7_75t_R _07395_ (.A(_01030_),
    .Y(_03887_));
 AO32x1_ASAP7_75t_L _07396_ (.A1(net622),
    .A2(_01712_),
    .A3(net375),
    .B1(_03887_),
    .B2(net350),
    .Y(_03888_));
 AO32x1_ASAP7_75t_SL _07397_ (.A1(net1911),
    .A2(_03888_),
    .A3(_03888_),
    .B1(net856),
    .B2(net1912),
    .Y(_03889_));
 INVx1_ASAP7_75t_R _07398_ (.A(_01031_),
    .Y(_03890_));
 AO32x1_ASAP7_75t_L _07399_ (.A1(net622),
    .A2(_01713_),
    .A3(net375),
    .B1(_03890_),
    .B2(net350),
    .Y(_03891_));
 AO32x1_ASAP7_75t_SL _07400_ (.A1(net1911),
    .A2(_03891_),
    .A3(_03891_),
    .B1(net867),
    .B2(net1912),
    .Y(_03892_));
 INVx1_ASAP7_75t_R _07401_ (.A(_01032_),
    .Y(_03893_));
 AO32x1_ASAP7_75t_SL _07402_ (.A1(net622),
    .A2(_01714_),
    .A3(net382),
    .B1(_03893_),
    .B2(net350),
    .Y(_03894_));
 AO32x1_ASAP7_75t_L _07403_ (.A1(net1911),
    .A2(_03894_),
    .A3(_03894_),
    .B1(net878),
    .B2(net1910),
    .Y(_03895_));
 INVx1_ASAP7_75t_R _07404_ (.A(_01033_),
    .Y(_03896_));
 AO32x1_ASAP7_75t_SL _07405_ (.A1(net622),
    .A2(_01715_),
    .A3(net382),
    .B1(_03896_),
    .B2(net350),
    .Y(_03897_));
 AO32x1_ASAP7_75t_L _07406_ (.A1(net1911),
    .A2(_03897_),
    .A3(_03897_),
    .B1(net889),
    .B2(net1910),
    .Y(_03898_));
 INVx1_ASAP7_75t_R _07407_ (.A(_01034_),
    .Y(_03899_));
 AO32x1_ASAP7_75t_SL _07408_ (.A1(net622),
    .A2(_01716_),
    .A3(net382),
    .B1(_03899_),
    .B2(net350),
    .Y(_03900_));
 AO32x1_ASAP7_75t_L _07409_ (.A1(net2403),
    .A2(_03900_),
    .A3(_03900_),
    .B1(net900),
    .B2(net1912),
    .Y(_03901_));
 INVx1_ASAP7_75t_R _07410_ (.A(_01035_),
    .Y(_03902_));
 AO32x1_ASAP7_75t_SL _07411_ (.A1(net622),
    .A2(_01717_),
    .A3(net382),
    .B1(_03902_),
    .B2(net350),
    .Y(_03903_));
 AO32x1_ASAP7_75t_L _07412_ (.A1(net2403),
    .A2(_03903_),
    .A3(_03903_),
    .B1(net911),
    .B2(net1910),
    .Y(_03904_));
 INVx1_ASAP7_75t_R _07413_ (.A(_01036_),
    .Y(_03905_));
 AO32x1_ASAP7_75t_R _07414_ (.A1(_03879_),
    .A2(_01718_),
    .A3(net599),
    .B1(_03905_),
    .B2(net349),
    .Y(_03906_));
 AO32x1_ASAP7_75t_R _07415_ (.A1(net2403),
    .A2(_03906_),
    .A3(_03906_),
    .B1(net922),
    .B2(net1910),
    .Y(_03907_));
 INVx1_ASAP7_75t_R _07416_ (.A(_01037_),
    .Y(_03908_));
 AO32x1_ASAP7_75t_R _07417_ (.A1(_03879_),
    .A2(_01719_),
    .A3(net377),
    .B1(_03908_),
    .B2(net349),
    .Y(_03909_));
 AO32x1_ASAP7_75t_R _07418_ (.A1(net2403),
    .A2(_03909_),
    .A3(_03909_),
    .B1(net933),
    .B2(net1910),
    .Y(_03910_));
 INVx1_ASAP7_75t_R _07419_ (.A(_01038_),
    .Y(_03911_));
 AO32x1_ASAP7_75t_R _07420_ (.A1(net622),
    .A2(_01720_),
    .A3(net373),
    .B1(_03911_),
    .B2(net350),
    .Y(_03912_));
 AO32x1_ASAP7_75t_SL _07421_ (.A1(net2403),
    .A2(_03912_),
    .A3(_03912_),
    .B1(net829),
    .B2(net1912),
    .Y(_03913_));
 INVx1_ASAP7_75t_R _07422_ (.A(_01039_),
    .Y(_03914_));
 AO32x1_ASAP7_75t_R _07423_ (.A1(_03879_),
    .A2(_01721_),
    .A3(net373),
    .B1(_03914_),
    .B2(net349),
    .Y(_03915_));
 AO32x1_ASAP7_75t_SL _07424_ (.A1(net2403),
    .A2(_03915_),
    .A3(_03915_),
    .B1(net836),
    .B2(net1912),
    .Y(_03916_));
 INVx1_ASAP7_75t_R _07425_ (.A(_01040_),
    .Y(_03917_));
 AO32x1_ASAP7_75t_R _07426_ (.A1(_03879_),
    .A2(_01722_),
    .A3(net599),
    .B1(_03917_),
    .B2(net349),
    .Y(_03918_));
 AO32x1_ASAP7_75t_SL _07427_ (.A1(net2403),
    .A2(_03918_),
    .A3(_03918_),
    .B1(net837),
    .B2(net1912),
    .Y(_03919_));
 INVx1_ASAP7_75t_R _07428_ (.A(_01041_),
    .Y(_03920_));
 AO32x1_ASAP7_75t_R _07429_ (.A1(_03879_),
    .A2(_01723_),
    .A3(net373),
    .B1(_03920_),
    .B2(net349),
    .Y(_03921_));
 AO32x1_ASAP7_75t_SL _07430_ (.A1(net2403),
    .A2(_03921_),
    .A3(_03921_),
    .B1(net838),
    .B2(net1912),
    .Y(_03922_));
 INVx1_ASAP7_75t_R _07431_ (.A(_01042_),
    .Y(_03923_));
 AO32x1_ASAP7_75t_R _07432_ (.A1(_03879_),
    .A2(_01724_),
    .A3(net373),
    .B1(_03923_),
    .B2(net349),
    .Y(_03924_));
 AO32x1_ASAP7_75t_SL _07433_ (.A1(net2403),
    .A2(_03924_),
    .A3(_03924_),
    .B1(net839),
    .B2(net1912),
    .Y(_03925_));
 INVx1_ASAP7_75t_R _07434_ (.A(_01043_),
    .Y(_03926_));
 AO32x1_ASAP7_75t_R _07435_ (.A1(_03879_),
    .A2(_01725_),
    .A3(net599),
    .B1(_03926_),
    .B2(net349),
    .Y(_03927_));
 AO32x1_ASAP7_75t_SL _07436_ (.A1(net2403),
    .A2(_03927_),
    .A3(_03927_),
    .B1(net840),
    .B2(net1912),
    .Y(_03928_));
 INVx1_ASAP7_75t_R _07437_ (.A(_01044_),
    .Y(_03929_));
 AO32x1_ASAP7_75t_R _07438_ (.A1(_03879_),
    .A2(_01726_),
    .A3(net599),
    .B1(_03929_),
    .B2(net349),
    .Y(_03930_));
 AO32x1_ASAP7_75t_SL _07439_ (.A1(net2403),
    .A2(_03930_),
    .A3(_03930_),
    .B1(net841),
    .B2(net1910),
    .Y(_03931_));
 INVx1_ASAP7_75t_R _07440_ (.A(_01045_),
    .Y(_03932_));
 AO32x1_ASAP7_75t_R _07441_ (.A1(_03879_),
    .A2(_01727_),
    .A3(net599),
    .B1(_03932_),
    .B2(net349),
    .Y(_03933_));
 AO32x1_ASAP7_75t_SL _07442_ (.A1(net2403),
    .A2(_03933_),
    .A3(_03933_),
    .B1(net842),
    .B2(net1910),
    .Y(_03934_));
 INVx1_ASAP7_75t_R _07443_ (.A(_01046_),
    .Y(_03935_));
 AO32x1_ASAP7_75t_R _07444_ (.A1(_03879_),
    .A2(_01728_),
    .A3(net599),
    .B1(_03935_),
    .B2(net349),
    .Y(_03936_));
 AO32x1_ASAP7_75t_R _07445_ (.A1(net2403),
    .A2(_03936_),
    .A3(_03936_),
    .B1(net843),
    .B2(net1910),
    .Y(_03937_));
 INVx1_ASAP7_75t_R _07446_ (.A(_01047_),
    .Y(_03938_));
 AO32x1_ASAP7_75t_R _07447_ (.A1(_03879_),
    .A2(_01729_),
    .A3(net373),
    .B1(_03938_),
    .B2(net349),
    .Y(_03939_));
 AO32x1_ASAP7_75t_SL _07448_ (.A1(net2403),
    .A2(_03939_),
    .A3(_03939_),
    .B1(net844),
    .B2(net1910),
    .Y(_03940_));
 INVx1_ASAP7_75t_R _07449_ (.A(_01048_),
    .Y(_03941_));
 AO32x1_ASAP7_75t_R _07450_ (.A1(net622),
    .A2(_01730_),
    .A3(net599),
    .B1(_03941_),
    .B2(net350),
    .Y(_03942_));
 AO32x1_ASAP7_75t_SL _07451_ (.A1(net2403),
    .A2(_03942_),
    .A3(_03942_),
    .B1(net846),
    .B2(net1912),
    .Y(_03943_));
 INVx1_ASAP7_75t_R _07452_ (.A(_01049_),
    .Y(_03944_));
 AO32x1_ASAP7_75t_R _07453_ (.A1(_03879_),
    .A2(_01731_),
    .A3(net599),
    .B1(_03944_),
    .B2(net349),
    .Y(_03945_));
 AO32x1_ASAP7_75t_R _07454_ (.A1(net2403),
    .A2(_03945_),
    .A3(_03945_),
    .B1(net847),
    .B2(net1910),
    .Y(_03946_));
 INVx1_ASAP7_75t_R _07455_ (.A(_01050_),
    .Y(_03947_));
 AO32x1_ASAP7_75t_R _07456_ (.A1(net622),
    .A2(_01732_),
    .A3(net599),
    .B1(_03947_),
    .B2(net350),
    .Y(_03948_));
 AO32x1_ASAP7_75t_SL _07457_ (.A1(net2403),
    .A2(_03948_),
    .A3(_03948_),
    .B1(net848),
    .B2(net1912),
    .Y(_03949_));
 INVx1_ASAP7_75t_R _07458_ (.A(_01051_),
    .Y(_03950_));
 AO32x1_ASAP7_75t_R _07459_ (.A1(net622),
    .A2(_01733_),
    .A3(net373),
    .B1(_03950_),
    .B2(net350),
    .Y(_03951_));
 AO32x1_ASAP7_75t_SL _07460_ (.A1(net2403),
    .A2(_03951_),
    .A3(_03951_),
    .B1(net849),
    .B2(net1912),
    .Y(_03952_));
 INVx1_ASAP7_75t_R _07461_ (.A(_01052_),
    .Y(_03953_));
 AO32x1_ASAP7_75t_R _07462_ (.A1(net622),
    .A2(_01734_),
    .A3(net382),
    .B1(_03953_),
    .B2(net350),
    .Y(_03954_));
 AO32x1_ASAP7_75t_SL _07463_ (.A1(net2403),
    .A2(_03954_),
    .A3(_03954_),
    .B1(net850),
    .B2(net1912),
    .Y(_03955_));
 INVx1_ASAP7_75t_R _07464_ (.A(_01053_),
    .Y(_03956_));
 AO32x1_ASAP7_75t_R _07465_ (.A1(net622),
    .A2(_01735_),
    .A3(net599),
    .B1(_03956_),
    .B2(net350),
    .Y(_03957_));
 AO32x1_ASAP7_75t_SL _07466_ (.A1(net2403),
    .A2(_03957_),
    .A3(_03957_),
    .B1(net851),
    .B2(net1912),
    .Y(_03958_));
 INVx1_ASAP7_75t_R _07467_ (.A(_01054_),
    .Y(_03959_));
 AO32x1_ASAP7_75t_R _07468_ (.A1(_03879_),
    .A2(_01736_),
    .A3(net382),
    .B1(_03959_),
    .B2(net349),
    .Y(_03960_));
 AO32x1_ASAP7_75t_SL _07469_ (.A1(net2403),
    .A2(_03960_),
    .A3(_03960_),
    .B1(net852),
    .B2(net1910),
    .Y(_03961_));
 INVx1_ASAP7_75t_R _07470_ (.A(_01055_),
    .Y(_03962_));
 AO32x1_ASAP7_75t_R _07471_ (.A1(_03879_),
    .A2(_01737_),
    .A3(net382),
    .B1(_03962_),
    .B2(net349),
    .Y(_03963_));
 AO32x1_ASAP7_75t_R _07472_ (.A1(net2403),
    .A2(_03963_),
    .A3(_03963_),
    .B1(net853),
    .B2(net1910),
    .Y(_03964_));
 INVx1_ASAP7_75t_R _07473_ (.A(_01056_),
    .Y(_03965_));
 AO32x1_ASAP7_75t_R _07474_ (.A1(net622),
    .A2(_01738_),
    .A3(net382),
    .B1(_03965_),
    .B2(net350),
    .Y(_03966_));
 AO32x1_ASAP7_75t_SL _07475_ (.A1(net1911),
    .A2(_03966_),
    .A3(_03966_),
    .B1(net854),
    .B2(net1912),
    .Y(_03967_));
 INVx1_ASAP7_75t_R _07476_ (.A(_01057_),
    .Y(_03968_));
 AO32x1_ASAP7_75t_R _07477_ (.A1(net622),
    .A2(_01739_),
    .A3(net382),
    .B1(_03968_),
    .B2(net350),
    .Y(_03969_));
 AO32x1_ASAP7_75t_SL _07478_ (.A1(net2403),
    .A2(_03969_),
    .A3(_03969_),
    .B1(net855),
    .B2(net1912),
    .Y(_03970_));
 INVx1_ASAP7_75t_R _07479_ (.A(_01058_),
    .Y(_03971_));
 AO32x1_ASAP7_75t_R _07480_ (.A1(net622),
    .A2(_01740_),
    .A3(net382),
    .B1(_03971_),
    .B2(net350),
    .Y(_03972_));
 AO32x1_ASAP7_75t_SL _07481_ (.A1(net2403),
    .A2(_03972_),
    .A3(_03972_),
    .B1(net857),
    .B2(net1912),
    .Y(_03973_));
 INVx1_ASAP7_75t_R _07482_ (.A(_01059_),
    .Y(_03974_));
 AO32x1_ASAP7_75t_L _07483_ (.A1(net622),
    .A2(_01741_),
    .A3(net375),
    .B1(_03974_),
    .B2(net350),
    .Y(_03975_));
 AO32x1_ASAP7_75t_SL _07484_ (.A1(net1911),
    .A2(_03975_),
    .A3(_03975_),
    .B1(net858),
    .B2(net1912),
    .Y(_03976_));
 INVx1_ASAP7_75t_R _07485_ (.A(_01060_),
    .Y(_03977_));
 AO32x1_ASAP7_75t_L _07486_ (.A1(net622),
    .A2(_01742_),
    .A3(net382),
    .B1(_03977_),
    .B2(net350),
    .Y(_03978_));
 AO32x1_ASAP7_75t_SL _07487_ (.A1(net1911),
    .A2(_03978_),
    .A3(_03978_),
    .B1(net859),
    .B2(net1912),
    .Y(_03979_));
 INVx1_ASAP7_75t_R _07488_ (.A(_01061_),
    .Y(_03980_));
 AO32x1_ASAP7_75t_L _07489_ (.A1(net622),
    .A2(_01743_),
    .A3(net375),
    .B1(_03980_),
    .B2(net350),
    .Y(_03981_));
 AO32x1_ASAP7_75t_SL _07490_ (.A1(net1911),
    .A2(_03981_),
    .A3(_03981_),
    .B1(net860),
    .B2(net1912),
    .Y(_03982_));
 INVx1_ASAP7_75t_R _07491_ (.A(_01062_),
    .Y(_03983_));
 AO32x1_ASAP7_75t_SL _07492_ (.A1(net622),
    .A2(_01744_),
    .A3(net382),
    .B1(_03983_),
    .B2(net350),
    .Y(_03984_));
 AO32x1_ASAP7_75t_SL _07493_ (.A1(net1911),
    .A2(_03984_),
    .A3(_03984_),
    .B1(net861),
    .B2(net1912),
    .Y(_03985_));
 INVx1_ASAP7_75t_R _07494_ (.A(_01063_),
    .Y(_03986_));
 AO32x1_ASAP7_75t_L _07495_ (.A1(net622),
    .A2(_01745_),
    .A3(net379),
    .B1(_03986_),
    .B2(net350),
    .Y(_03987_));
 AO32x1_ASAP7_75t_SL _07496_ (.A1(net2403),
    .A2(_03987_),
    .A3(_03987_),
    .B1(net862),
    .B2(net1912),
    .Y(_03988_));
 INVx1_ASAP7_75t_R _07497_ (.A(_01064_),
    .Y(_03989_));
 AO32x1_ASAP7_75t_R _07498_ (.A1(_03879_),
    .A2(_01746_),
    .A3(net379),
    .B1(_03989_),
    .B2(net349),
    .Y(_03990_));
 AO32x1_ASAP7_75t_R _07499_ (.A1(net2403),
    .A2(_03990_),
    .A3(_03990_),
    .B1(net863),
    .B2(net1910),
    .Y(_03991_));
 INVx1_ASAP7_75t_R _07500_ (.A(_01065_),
    .Y(_03992_));
 AO32x1_ASAP7_75t_R _07501_ (.A1(_03879_),
    .A2(_01747_),
    .A3(net379),
    .B1(_03992_),
    .B2(net349),
    .Y(_03993_));
 AO32x1_ASAP7_75t_R _07502_ (.A1(net2403),
    .A2(_03993_),
    .A3(_03993_),
    .B1(net864),
    .B2(net1910),
    .Y(_03994_));
 INVx1_ASAP7_75t_R _07503_ (.A(_01066_),
    .Y(_03995_));
 AO32x1_ASAP7_75t_R _07504_ (.A1(net622),
    .A2(_01748_),
    .A3(net379),
    .B1(_03995_),
    .B2(net350),
    .Y(_03996_));
 AO32x1_ASAP7_75t_SL _07505_ (.A1(net1911),
    .A2(_03996_),
    .A3(_03996_),
    .B1(net865),
    .B2(net1912),
    .Y(_03997_));
 INVx1_ASAP7_75t_R _07506_ (.A(_01067_),
    .Y(_03998_));
 AO32x1_ASAP7_75t_R _07507_ (.A1(net622),
    .A2(_01749_),
    .A3(net379),
    .B1(_03998_),
    .B2(net350),
    .Y(_03999_));
 AO32x1_ASAP7_75t_SL _07508_ (.A1(net1911),
    .A2(_03999_),
    .A3(_03999_),
    .B1(net866),
    .B2(net1912),
    .Y(_04000_));
 INVx1_ASAP7_75t_R _07509_ (.A(_01068_),
    .Y(_04001_));
 AO32x1_ASAP7_75t_L _07510_ (.A1(net622),
    .A2(_01750_),
    .A3(net378),
    .B1(_04001_),
    .B2(net350),
    .Y(_04002_));
 AO32x1_ASAP7_75t_SL _07511_ (.A1(net1911),
    .A2(_04002_),
    .A3(_04002_),
    .B1(net868),
    .B2(net1912),
    .Y(_04003_));
 INVx1_ASAP7_75t_R _07512_ (.A(_01069_),
    .Y(_04004_));
 AO32x1_ASAP7_75t_L _07513_ (.A1(net622),
    .A2(_01751_),
    .A3(net378),
    .B1(_04004_),
    .B2(net350),
    .Y(_04005_));
 AO32x1_ASAP7_75t_SL _07514_ (.A1(net1911),
    .A2(_04005_),
    .A3(_04005_),
    .B1(net869),
    .B2(net1912),
    .Y(_04006_));
 INVx1_ASAP7_75t_R _07515_ (.A(_01070_),
    .Y(_04007_));
 AO32x1_ASAP7_75t_R _07516_ (.A1(net622),
    .A2(_01752_),
    .A3(net379),
    .B1(_04007_),
    .B2(net350),
    .Y(_04008_));
 AO32x1_ASAP7_75t_SL _07517_ (.A1(net1911),
    .A2(_04008_),
    .A3(_04008_),
    .B1(net870),
    .B2(net1912),
    .Y(_04009_));
 INVx1_ASAP7_75t_R _07518_ (.A(_01071_),
    .Y(_04010_));
 AO32x1_ASAP7_75t_L _07519_ (.A1(net622),
    .A2(_01753_),
    .A3(net379),
    .B1(_04010_),
    .B2(net350),
    .Y(_04011_));
 AO32x1_ASAP7_75t_L _07520_ (.A1(net1911),
    .A2(_04011_),
    .A3(_04011_),
    .B1(net871),
    .B2(net1912),
    .Y(_04012_));
 INVx1_ASAP7_75t_R _07521_ (.A(_01072_),
    .Y(_04013_));
 AO32x1_ASAP7_75t_L _07522_ (.A1(net622),
    .A2(_01754_),
    .A3(net378),
    .B1(_04013_),
    .B2(net350),
    .Y(_04014_));
 AO32x1_ASAP7_75t_SL _07523_ (.A1(net1911),
    .A2(_04014_),
    .A3(_04014_),
    .B1(net872),
    .B2(net1912),
    .Y(_04015_));
 INVx1_ASAP7_75t_R _07524_ (.A(_01073_),
    .Y(_04016_));
 AO32x1_ASAP7_75t_L _07525_ (.A1(net622),
    .A2(_01755_),
    .A3(net378),
    .B1(_04016_),
    .B2(net350),
    .Y(_04017_));
 AO32x1_ASAP7_75t_L _07526_ (.A1(net1911),
    .A2(_04017_),
    .A3(_04017_),
    .B1(net873),
    .B2(net1912),
    .Y(_04018_));
 INVx1_ASAP7_75t_R _07527_ (.A(_01074_),
    .Y(_04019_));
 AO32x1_ASAP7_75t_R _07528_ (.A1(net622),
    .A2(_01756_),
    .A3(net378),
    .B1(_04019_),
    .B2(net350),
    .Y(_04020_));
 AO32x1_ASAP7_75t_L _07529_ (.A1(net1911),
    .A2(_04020_),
    .A3(_04020_),
    .B1(net874),
    .B2(net1912),
    .Y(_04021_));
 INVx1_ASAP7_75t_R _07530_ (.A(_01075_),
    .Y(_04022_));
 AO32x1_ASAP7_75t_R _07531_ (.A1(net622),
    .A2(_01757_),
    .A3(net378),
    .B1(_04022_),
    .B2(net350),
    .Y(_04023_));
 AO32x1_ASAP7_75t_SL _07532_ (.A1(net1911),
    .A2(_04023_),
    .A3(_04023_),
    .B1(net875),
    .B2(net1912),
    .Y(_04024_));
 INVx1_ASAP7_75t_R _07533_ (.A(_01076_),
    .Y(_04025_));
 AO32x1_ASAP7_75t_SL _07534_ (.A1(net622),
    .A2(_01758_),
    .A3(net378),
    .B1(_04025_),
    .B2(net350),
    .Y(_04026_));
 AO32x1_ASAP7_75t_SL _07535_ (.A1(net1911),
    .A2(_04026_),
    .A3(_04026_),
    .B1(net876),
    .B2(net1912),
    .Y(_04027_));
 INVx1_ASAP7_75t_R _07536_ (.A(_01077_),
    .Y(_04028_));
 AO32x1_ASAP7_75t_R _07537_ (.A1(net622),
    .A2(_01759_),
    .A3(net378),
    .B1(_04028_),
    .B2(net350),
    .Y(_04029_));
 AO32x1_ASAP7_75t_L _07538_ (.A1(net1911),
    .A2(_04029_),
    .A3(_04029_),
    .B1(net877),
    .B2(net1910),
    .Y(_04030_));
 INVx1_ASAP7_75t_R _07539_ (.A(_01078_),
    .Y(_04031_));
 AO32x1_ASAP7_75t_R _07540_ (.A1(net622),
    .A2(_01760_),
    .A3(net378),
    .B1(_04031_),
    .B2(net350),
    .Y(_04032_));
 AO32x1_ASAP7_75t_L _07541_ (.A1(net1911),
    .A2(_04032_),
    .A3(_04032_),
    .B1(net879),
    .B2(net1910),
    .Y(_04033_));
 INVx1_ASAP7_75t_R _07542_ (.A(_01079_),
    .Y(_04034_));
 AO32x1_ASAP7_75t_L _07543_ (.A1(net622),
    .A2(_01761_),
    .A3(net378),
    .B1(_04034_),
    .B2(net350),
    .Y(_04035_));
 AO32x1_ASAP7_75t_L _07544_ (.A1(net1911),
    .A2(_04035_),
    .A3(_04035_),
    .B1(net880),
    .B2(net1910),
    .Y(_04036_));
 INVx1_ASAP7_75t_R _07545_ (.A(_01080_),
    .Y(_04037_));
 AO32x1_ASAP7_75t_L _07546_ (.A1(net622),
    .A2(_01762_),
    .A3(net379),
    .B1(_04037_),
    .B2(net350),
    .Y(_04038_));
 AO32x1_ASAP7_75t_R _07547_ (.A1(net1911),
    .A2(_04038_),
    .A3(_04038_),
    .B1(net881),
    .B2(net1910),
    .Y(_04039_));
 INVx1_ASAP7_75t_R _07548_ (.A(_01081_),
    .Y(_04040_));
 AO32x1_ASAP7_75t_R _07549_ (.A1(_03879_),
    .A2(_01763_),
    .A3(net378),
    .B1(_04040_),
    .B2(net350),
    .Y(_04041_));
 AO32x1_ASAP7_75t_R _07550_ (.A1(net1911),
    .A2(_04041_),
    .A3(_04041_),
    .B1(net882),
    .B2(net1910),
    .Y(_04042_));
 INVx1_ASAP7_75t_R _07551_ (.A(_01082_),
    .Y(_04043_));
 AO32x1_ASAP7_75t_R _07552_ (.A1(_03879_),
    .A2(_01764_),
    .A3(net378),
    .B1(_04043_),
    .B2(net350),
    .Y(_04044_));
 AO32x1_ASAP7_75t_R _07553_ (.A1(net1911),
    .A2(_04044_),
    .A3(_04044_),
    .B1(net883),
    .B2(net1910),
    .Y(_04045_));
 INVx1_ASAP7_75t_R _07554_ (.A(_01083_),
    .Y(_04046_));
 AO32x1_ASAP7_75t_L _07555_ (.A1(net622),
    .A2(_01765_),
    .A3(net378),
    .B1(_04046_),
    .B2(net350),
    .Y(_04047_));
 AO32x1_ASAP7_75t_L _07556_ (.A1(net1911),
    .A2(_04047_),
    .A3(_04047_),
    .B1(net884),
    .B2(net1910),
    .Y(_04048_));
 INVx1_ASAP7_75t_R _07557_ (.A(_01084_),
    .Y(_04049_));
 AO32x1_ASAP7_75t_R _07558_ (.A1(_03879_),
    .A2(_01766_),
    .A3(net379),
    .B1(_04049_),
    .B2(net349),
    .Y(_04050_));
 AO32x1_ASAP7_75t_R _07559_ (.A1(net2403),
    .A2(_04050_),
    .A3(_04050_),
    .B1(net885),
    .B2(net1910),
    .Y(_04051_));
 INVx1_ASAP7_75t_R _07560_ (.A(_01085_),
    .Y(_04052_));
 AO32x1_ASAP7_75t_R _07561_ (.A1(_03879_),
    .A2(_01767_),
    .A3(net378),
    .B1(_04052_),
    .B2(net350),
    .Y(_04053_));
 AO32x1_ASAP7_75t_R _07562_ (.A1(net2403),
    .A2(_04053_),
    .A3(_04053_),
    .B1(net886),
    .B2(net1910),
    .Y(_04054_));
 INVx1_ASAP7_75t_R _07563_ (.A(_01086_),
    .Y(_04055_));
 AO32x1_ASAP7_75t_R _07564_ (.A1(_03879_),
    .A2(_01768_),
    .A3(net379),
    .B1(_04055_),
    .B2(net350),
    .Y(_04056_));
 AO32x1_ASAP7_75t_R _07565_ (.A1(net2403),
    .A2(_04056_),
    .A3(_04056_),
    .B1(net887),
    .B2(net1910),
    .Y(_04057_));
 INVx1_ASAP7_75t_R _07566_ (.A(_01087_),
    .Y(_04058_));
 AO32x1_ASAP7_75t_R _07567_ (.A1(_03879_),
    .A2(_01769_),
    .A3(net378),
    .B1(_04058_),
    .B2(net349),
    .Y(_04059_));
 AO32x1_ASAP7_75t_R _07568_ (.A1(net1911),
    .A2(_04059_),
    .A3(_04059_),
    .B1(net888),
    .B2(net1910),
    .Y(_04060_));
 INVx1_ASAP7_75t_R _07569_ (.A(_01088_),
    .Y(_04061_));
 AO32x1_ASAP7_75t_R _07570_ (.A1(_03879_),
    .A2(_01770_),
    .A3(net598),
    .B1(_04061_),
    .B2(net349),
    .Y(_04062_));
 AO32x1_ASAP7_75t_R _07571_ (.A1(net1911),
    .A2(_04062_),
    .A3(_04062_),
    .B1(net890),
    .B2(net1910),
    .Y(_04063_));
 INVx1_ASAP7_75t_R _07572_ (.A(_01089_),
    .Y(_04064_));
 AO32x1_ASAP7_75t_R _07573_ (.A1(_03879_),
    .A2(_01771_),
    .A3(net598),
    .B1(_04064_),
    .B2(net349),
    .Y(_04065_));
 AO32x1_ASAP7_75t_R _07574_ (.A1(net1911),
    .A2(_04065_),
    .A3(_04065_),
    .B1(net891),
    .B2(net1910),
    .Y(_04066_));
 INVx1_ASAP7_75t_R _07575_ (.A(_01090_),
    .Y(_04067_));
 AO32x1_ASAP7_75t_R _07576_ (.A1(_03879_),
    .A2(_01772_),
    .A3(net379),
    .B1(_04067_),
    .B2(net350),
    .Y(_04068_));
 AO32x1_ASAP7_75t_R _07577_ (.A1(net2403),
    .A2(_04068_),
    .A3(_04068_),
    .B1(net892),
    .B2(net1910),
    .Y(_04069_));
 INVx1_ASAP7_75t_R _07578_ (.A(_01091_),
    .Y(_04070_));
 AO32x1_ASAP7_75t_R _07579_ (.A1(_03879_),
    .A2(_01773_),
    .A3(net598),
    .B1(_04070_),
    .B2(net349),
    .Y(_04071_));
 AO32x1_ASAP7_75t_R _07580_ (.A1(net1911),
    .A2(_04071_),
    .A3(_04071_),
    .B1(net893),
    .B2(net1910),
    .Y(_04072_));
 INVx1_ASAP7_75t_R _07581_ (.A(_01092_),
    .Y(_04073_));
 AO32x1_ASAP7_75t_R _07582_ (.A1(_03879_),
    .A2(_01774_),
    .A3(net598),
    .B1(_04073_),
    .B2(net349),
    .Y(_04074_));
 AO32x1_ASAP7_75t_R _07583_ (.A1(net1911),
    .A2(_04074_),
    .A3(_04074_),
    .B1(net894),
    .B2(net1910),
    .Y(_04075_));
 INVx1_ASAP7_75t_R _07584_ (.A(_01093_),
    .Y(_04076_));
 AO32x1_ASAP7_75t_R _07585_ (.A1(_03879_),
    .A2(_01775_),
    .A3(net378),
    .B1(_04076_),
    .B2(net350),
    .Y(_04077_));
 AO32x1_ASAP7_75t_R _07586_ (.A1(net2403),
    .A2(_04077_),
    .A3(_04077_),
    .B1(net895),
    .B2(net1910),
    .Y(_04078_));
 INVx1_ASAP7_75t_R _07587_ (.A(_01094_),
    .Y(_04079_));
 AO32x1_ASAP7_75t_L _07588_ (.A1(_03879_),
    .A2(_01776_),
    .A3(net598),
    .B1(_04079_),
    .B2(net349),
    .Y(_04080_));
 AO32x1_ASAP7_75t_R _07589_ (.A1(net1911),
    .A2(_04080_),
    .A3(_04080_),
    .B1(net896),
    .B2(net1910),
    .Y(_04081_));
 INVx1_ASAP7_75t_R _07590_ (.A(_01095_),
    .Y(_04082_));
 AO32x1_ASAP7_75t_R _07591_ (.A1(_03879_),
    .A2(_01777_),
    .A3(net598),
    .B1(_04082_),
    .B2(net349),
    .Y(_04083_));
 AO32x1_ASAP7_75t_R _07592_ (.A1(net1911),
    .A2(_04083_),
    .A3(_04083_),
    .B1(net897),
    .B2(net1910),
    .Y(_04084_));
 INVx1_ASAP7_75t_R _07593_ (.A(_01096_),
    .Y(_04085_));
 AO32x1_ASAP7_75t_R _07594_ (.A1(_03879_),
    .A2(_01778_),
    .A3(net598),
    .B1(_04085_),
    .B2(net349),
    .Y(_04086_));
 AO32x1_ASAP7_75t_R _07595_ (.A1(net2403),
    .A2(_04086_),
    .A3(_04086_),
    .B1(net898),
    .B2(net1910),
    .Y(_04087_));
 INVx1_ASAP7_75t_R _07596_ (.A(_01097_),
    .Y(_04088_));
 AO32x1_ASAP7_75t_R _07597_ (.A1(_03879_),
    .A2(_01779_),
    .A3(net598),
    .B1(_04088_),
    .B2(net349),
    .Y(_04089_));
 AO32x1_ASAP7_75t_R _07598_ (.A1(net2403),
    .A2(_04089_),
    .A3(_04089_),
    .B1(net899),
    .B2(net1910),
    .Y(_04090_));
 INVx1_ASAP7_75t_R _07599_ (.A(_01098_),
    .Y(_04091_));
 AO32x1_ASAP7_75t_R _07600_ (.A1(_03879_),
    .A2(_01780_),
    .A3(net598),
    .B1(_04091_),
    .B2(net349),
    .Y(_04092_));
 AO32x1_ASAP7_75t_R _07601_ (.A1(net1911),
    .A2(_04092_),
    .A3(_04092_),
    .B1(net901),
    .B2(net1910),
    .Y(_04093_));
 INVx1_ASAP7_75t_R _07602_ (.A(_01099_),
    .Y(_04094_));
 AO32x1_ASAP7_75t_R _07603_ (.A1(_03879_),
    .A2(_01781_),
    .A3(net598),
    .B1(_04094_),
    .B2(net349),
    .Y(_04095_));
 AO32x1_ASAP7_75t_R _07604_ (.A1(net2403),
    .A2(_04095_),
    .A3(_04095_),
    .B1(net902),
    .B2(net1910),
    .Y(_04096_));
 INVx1_ASAP7_75t_R _07605_ (.A(_01100_),
    .Y(_04097_));
 AO32x1_ASAP7_75t_R _07606_ (.A1(_03879_),
    .A2(_01782_),
    .A3(net598),
    .B1(_04097_),
    .B2(net349),
    .Y(_04098_));
 AO32x1_ASAP7_75t_R _07607_ (.A1(net530),
    .A2(_04098_),
    .A3(_04098_),
    .B1(net903),
    .B2(_03877_),
    .Y(_04099_));
 INVx1_ASAP7_75t_R _07608_ (.A(_01101_),
    .Y(_04100_));
 AO32x1_ASAP7_75t_R _07609_ (.A1(_03879_),
    .A2(_01783_),
    .A3(net377),
    .B1(_04100_),
    .B2(net349),
    .Y(_04101_));
 AO32x1_ASAP7_75t_R _07610_ (.A1(net2403),
    .A2(_04101_),
    .A3(_04101_),
    .B1(net904),
    .B2(net1910),
    .Y(_04102_));
 INVx1_ASAP7_75t_R _07611_ (.A(_01102_),
    .Y(_04103_));
 AO32x1_ASAP7_75t_R _07612_ (.A1(_03879_),
    .A2(_01784_),
    .A3(net377),
    .B1(_04103_),
    .B2(net349),
    .Y(_04104_));
 AO32x1_ASAP7_75t_R _07613_ (.A1(net530),
    .A2(_04104_),
    .A3(_04104_),
    .B1(net905),
    .B2(_03877_),
    .Y(_04105_));
 INVx1_ASAP7_75t_R _07614_ (.A(_01103_),
    .Y(_04106_));
 AO32x1_ASAP7_75t_R _07615_ (.A1(_03879_),
    .A2(_01785_),
    .A3(net377),
    .B1(_04106_),
    .B2(net349),
    .Y(_04107_));
 AO32x1_ASAP7_75t_R _07616_ (.A1(net530),
    .A2(_04107_),
    .A3(_04107_),
    .B1(net906),
    .B2(_03877_),
    .Y(_04108_));
 INVx1_ASAP7_75t_R _07617_ (.A(_01104_),
    .Y(_04109_));
 AO32x1_ASAP7_75t_R _07618_ (.A1(_03879_),
    .A2(_01786_),
    .A3(net377),
    .B1(_04109_),
    .B2(net349),
    .Y(_04110_));
 AO32x1_ASAP7_75t_R _07619_ (.A1(net530),
    .A2(_04110_),
    .A3(_04110_),
    .B1(net907),
    .B2(_03877_),
    .Y(_04111_));
 INVx1_ASAP7_75t_R _07620_ (.A(_01105_),
    .Y(_04112_));
 AO32x1_ASAP7_75t_R _07621_ (.A1(_03879_),
    .A2(_01787_),
    .A3(net377),
    .B1(_04112_),
    .B2(net349),
    .Y(_04113_));
 AO32x1_ASAP7_75t_R _07622_ (.A1(net2403),
    .A2(_04113_),
    .A3(_04113_),
    .B1(net908),
    .B2(net1910),
    .Y(_04114_));
 INVx1_ASAP7_75t_R _07623_ (.A(_01106_),
    .Y(_04115_));
 AO32x1_ASAP7_75t_R _07624_ (.A1(_03879_),
    .A2(_01788_),
    .A3(net598),
    .B1(_04115_),
    .B2(net349),
    .Y(_04116_));
 AO32x1_ASAP7_75t_R _07625_ (.A1(net530),
    .A2(_04116_),
    .A3(_04116_),
    .B1(net909),
    .B2(_03877_),
    .Y(_04117_));
 INVx1_ASAP7_75t_R _07626_ (.A(_01107_),
    .Y(_04118_));
 AO32x1_ASAP7_75t_R _07627_ (.A1(_03879_),
    .A2(_01789_),
    .A3(net377),
    .B1(_04118_),
    .B2(net349),
    .Y(_04119_));
 AO32x1_ASAP7_75t_R _07628_ (.A1(net2403),
    .A2(_04119_),
    .A3(_04119_),
    .B1(net910),
    .B2(net1910),
    .Y(_04120_));
 INVx1_ASAP7_75t_R _07629_ (.A(_01108_),
    .Y(_04121_));
 AO32x1_ASAP7_75t_R _07630_ (.A1(_03879_),
    .A2(_01790_),
    .A3(net377),
    .B1(_04121_),
    .B2(net349),
    .Y(_04122_));
 AO32x1_ASAP7_75t_R _07631_ (.A1(net2403),
    .A2(_04122_),
    .A3(_04122_),
    .B1(net912),
    .B2(net1910),
    .Y(_04123_));
 INVx1_ASAP7_75t_R _07632_ (.A(_01109_),
    .Y(_04124_));
 AO32x1_ASAP7_75t_R _07633_ (.A1(_03879_),
    .A2(_01791_),
    .A3(net377),
    .B1(_04124_),
    .B2(net349),
    .Y(_04125_));
 AO32x1_ASAP7_75t_R _07634_ (.A1(net530),
    .A2(_04125_),
    .A3(_04125_),
    .B1(net913),
    .B2(_03877_),
    .Y(_04126_));
 INVx1_ASAP7_75t_R _07635_ (.A(_01110_),
    .Y(_04127_));
 AO32x1_ASAP7_75t_R _07636_ (.A1(_03879_),
    .A2(_01792_),
    .A3(net377),
    .B1(_04127_),
    .B2(net349),
    .Y(_04128_));
 AO32x1_ASAP7_75t_R _07637_ (.A1(net530),
    .A2(_04128_),
    .A3(_04128_),
    .B1(net914),
    .B2(_03877_),
    .Y(_04129_));
 INVx1_ASAP7_75t_R _07638_ (.A(_01111_),
    .Y(_04130_));
 AO32x1_ASAP7_75t_R _07639_ (.A1(_03879_),
    .A2(_01793_),
    .A3(net377),
    .B1(_04130_),
    .B2(net349),
    .Y(_04131_));
 AO32x1_ASAP7_75t_R _07640_ (.A1(net530),
    .A2(_04131_),
    .A3(_04131_),
    .B1(net915),
    .B2(_03877_),
    .Y(_04132_));
 INVx1_ASAP7_75t_R _07641_ (.A(_01112_),
    .Y(_04133_));
 AO32x1_ASAP7_75t_R _07642_ (.A1(_03879_),
    .A2(_01794_),
    .A3(net377),
    .B1(_04133_),
    .B2(net349),
    .Y(_04134_));
 AO32x1_ASAP7_75t_R _07643_ (.A1(net2403),
    .A2(_04134_),
    .A3(_04134_),
    .B1(net916),
    .B2(net1910),
    .Y(_04135_));
 INVx1_ASAP7_75t_R _07644_ (.A(_01113_),
    .Y(_04136_));
 AO32x1_ASAP7_75t_L _07645_ (.A1(_03879_),
    .A2(_01795_),
    .A3(net377),
    .B1(_04136_),
    .B2(net349),
    .Y(_04137_));
 AO32x1_ASAP7_75t_R _07646_ (.A1(net530),
    .A2(_04137_),
    .A3(_04137_),
    .B1(net917),
    .B2(_03877_),
    .Y(_04138_));
 INVx1_ASAP7_75t_R _07647_ (.A(_01114_),
    .Y(_04139_));
 AO32x1_ASAP7_75t_L _07648_ (.A1(_03879_),
    .A2(_01796_),
    .A3(net377),
    .B1(_04139_),
    .B2(net349),
    .Y(_04140_));
 AO32x1_ASAP7_75t_R _07649_ (.A1(net530),
    .A2(_04140_),
    .A3(_04140_),
    .B1(net918),
    .B2(_03877_),
    .Y(_04141_));
 INVx1_ASAP7_75t_R _07650_ (.A(_01115_),
    .Y(_04142_));
 AO32x1_ASAP7_75t_L _07651_ (.A1(_03879_),
    .A2(_01797_),
    .A3(net598),
    .B1(_04142_),
    .B2(net349),
    .Y(_04143_));
 AO32x1_ASAP7_75t_R _07652_ (.A1(net530),
    .A2(_04143_),
    .A3(_04143_),
    .B1(net919),
    .B2(_03877_),
    .Y(_04144_));
 INVx1_ASAP7_75t_R _07653_ (.A(_01116_),
    .Y(_04145_));
 AO32x1_ASAP7_75t_R _07654_ (.A1(_03879_),
    .A2(_01798_),
    .A3(net598),
    .B1(_04145_),
    .B2(_03881_),
    .Y(_04146_));
 AO32x1_ASAP7_75t_R _07655_ (.A1(net530),
    .A2(_04146_),
    .A3(_04146_),
    .B1(net920),
    .B2(_03877_),
    .Y(_04147_));
 INVx1_ASAP7_75t_R _07656_ (.A(_01117_),
    .Y(_04148_));
 AO32x1_ASAP7_75t_R _07657_ (.A1(_03879_),
    .A2(_01799_),
    .A3(net598),
    .B1(_04148_),
    .B2(_03881_),
    .Y(_04149_));
 AO32x1_ASAP7_75t_R _07658_ (.A1(net530),
    .A2(_04149_),
    .A3(_04149_),
    .B1(net921),
    .B2(_03877_),
    .Y(_04150_));
 INVx1_ASAP7_75t_R _07659_ (.A(_01118_),
    .Y(_04151_));
 AO32x1_ASAP7_75t_L _07660_ (.A1(_03879_),
    .A2(_01800_),
    .A3(net598),
    .B1(_04151_),
    .B2(net349),
    .Y(_04152_));
 AO32x1_ASAP7_75t_R _07661_ (.A1(net530),
    .A2(_04152_),
    .A3(_04152_),
    .B1(net923),
    .B2(_03877_),
    .Y(_04153_));
 INVx1_ASAP7_75t_R _07662_ (.A(_01119_),
    .Y(_04154_));
 AO32x1_ASAP7_75t_R _07663_ (.A1(_03879_),
    .A2(_01801_),
    .A3(net598),
    .B1(_04154_),
    .B2(_03881_),
    .Y(_04155_));
 AO32x1_ASAP7_75t_R _07664_ (.A1(net530),
    .A2(_04155_),
    .A3(_04155_),
    .B1(net924),
    .B2(_03877_),
    .Y(_04156_));
 INVx1_ASAP7_75t_R _07665_ (.A(_01120_),
    .Y(_04157_));
 AO32x1_ASAP7_75t_R _07666_ (.A1(_03879_),
    .A2(_01802_),
    .A3(net598),
    .B1(_04157_),
    .B2(_03881_),
    .Y(_04158_));
 AO32x1_ASAP7_75t_R _07667_ (.A1(net530),
    .A2(_04158_),
    .A3(_04158_),
    .B1(net925),
    .B2(_03877_),
    .Y(_04159_));
 INVx1_ASAP7_75t_R _07668_ (.A(_01121_),
    .Y(_04160_));
 AO32x1_ASAP7_75t_L _07669_ (.A1(_03879_),
    .A2(_01803_),
    .A3(net379),
    .B1(_04160_),
    .B2(net349),
    .Y(_04161_));
 AO32x1_ASAP7_75t_R _07670_ (.A1(net530),
    .A2(_04161_),
    .A3(_04161_),
    .B1(net926),
    .B2(_03877_),
    .Y(_04162_));
 INVx1_ASAP7_75t_R _07671_ (.A(_01122_),
    .Y(_04163_));
 AO32x1_ASAP7_75t_R _07672_ (.A1(_03879_),
    .A2(_01804_),
    .A3(net379),
    .B1(_04163_),
    .B2(_03881_),
    .Y(_04164_));
 AO32x1_ASAP7_75t_R _07673_ (.A1(net530),
    .A2(_04164_),
    .A3(_04164_),
    .B1(net927),
    .B2(_03877_),
    .Y(_04165_));
 INVx1_ASAP7_75t_R _07674_ (.A(_01123_),
    .Y(_04166_));
 AO32x1_ASAP7_75t_R _07675_ (.A1(_03879_),
    .A2(_01805_),
    .A3(net378),
    .B1(_04166_),
    .B2(_03881_),
    .Y(_04167_));
 AO32x1_ASAP7_75t_R _07676_ (.A1(net530),
    .A2(_04167_),
    .A3(_04167_),
    .B1(net928),
    .B2(_03877_),
    .Y(_04168_));
 INVx1_ASAP7_75t_R _07677_ (.A(_01124_),
    .Y(_04169_));
 AO32x1_ASAP7_75t_R _07678_ (.A1(_03879_),
    .A2(_01806_),
    .A3(net598),
    .B1(_04169_),
    .B2(_03881_),
    .Y(_04170_));
 AO32x1_ASAP7_75t_R _07679_ (.A1(net530),
    .A2(_04170_),
    .A3(_04170_),
    .B1(net929),
    .B2(_03877_),
    .Y(_04171_));
 INVx1_ASAP7_75t_R _07680_ (.A(_01125_),
    .Y(_04172_));
 AO32x1_ASAP7_75t_L _07681_ (.A1(_03879_),
    .A2(_01807_),
    .A3(net378),
    .B1(_04172_),
    .B2(net350),
    .Y(_04173_));
 AO32x1_ASAP7_75t_R _07682_ (.A1(net530),
    .A2(_04173_),
    .A3(_04173_),
    .B1(net930),
    .B2(_03877_),
    .Y(_04174_));
 INVx1_ASAP7_75t_R _07683_ (.A(_01126_),
    .Y(_04175_));
 AO32x1_ASAP7_75t_R _07684_ (.A1(_03879_),
    .A2(_01808_),
    .A3(net598),
    .B1(_04175_),
    .B2(_03881_),
    .Y(_04176_));
 AO32x1_ASAP7_75t_R _07685_ (.A1(net530),
    .A2(_04176_),
    .A3(_04176_),
    .B1(net931),
    .B2(_03877_),
    .Y(_04177_));
 INVx1_ASAP7_75t_R _07686_ (.A(_01127_),
    .Y(_04178_));
 AO32x1_ASAP7_75t_R _07687_ (.A1(_03879_),
    .A2(_01809_),
    .A3(net379),
    .B1(_04178_),
    .B2(net350),
    .Y(_04179_));
 AO32x1_ASAP7_75t_R _07688_ (.A1(net530),
    .A2(_04179_),
    .A3(_04179_),
    .B1(net932),
    .B2(_03877_),
    .Y(_04180_));
 INVx1_ASAP7_75t_R _07689_ (.A(_01128_),
    .Y(_04181_));
 AO32x1_ASAP7_75t_L _07690_ (.A1(net622),
    .A2(_01810_),
    .A3(net375),
    .B1(_04181_),
    .B2(net350),
    .Y(_04182_));
 AO32x1_ASAP7_75t_SL _07691_ (.A1(net1911),
    .A2(_04182_),
    .A3(_04182_),
    .B1(net819),
    .B2(net1912),
    .Y(_04183_));
 INVx1_ASAP7_75t_R _07692_ (.A(_01129_),
    .Y(_04184_));
 AO32x1_ASAP7_75t_L _07693_ (.A1(net622),
    .A2(_01811_),
    .A3(net375),
    .B1(_04184_),
    .B2(net350),
    .Y(_04185_));
 AO32x1_ASAP7_75t_SL _07694_ (.A1(net2403),
    .A2(_04185_),
    .A3(_04185_),
    .B1(net820),
    .B2(net1912),
    .Y(_04186_));
 INVx1_ASAP7_75t_R _07695_ (.A(_01130_),
    .Y(_04187_));
 AO32x1_ASAP7_75t_L _07696_ (.A1(net622),
    .A2(_01812_),
    .A3(net375),
    .B1(_04187_),
    .B2(net350),
    .Y(_04188_));
 AO32x1_ASAP7_75t_SL _07697_ (.A1(net2403),
    .A2(_04188_),
    .A3(_04188_),
    .B1(net821),
    .B2(net1912),
    .Y(_04189_));
 INVx1_ASAP7_75t_R _07698_ (.A(_01131_),
    .Y(_04190_));
 AO32x1_ASAP7_75t_L _07699_ (.A1(net622),
    .A2(_01813_),
    .A3(net375),
    .B1(_04190_),
    .B2(net350),
    .Y(_04191_));
 AO32x1_ASAP7_75t_SL _07700_ (.A1(net2403),
    .A2(_04191_),
    .A3(_04191_),
    .B1(net822),
    .B2(net1912),
    .Y(_04192_));
 INVx1_ASAP7_75t_R _07701_ (.A(_01132_),
    .Y(_04193_));
 AO32x1_ASAP7_75t_R _07702_ (.A1(net622),
    .A2(_01814_),
    .A3(net382),
    .B1(_04193_),
    .B2(net350),
    .Y(_04194_));
 AO32x1_ASAP7_75t_SL _07703_ (.A1(net1911),
    .A2(_04194_),
    .A3(_04194_),
    .B1(net823),
    .B2(net1912),
    .Y(_04195_));
 INVx1_ASAP7_75t_R _07704_ (.A(_01133_),
    .Y(_04196_));
 AO32x1_ASAP7_75t_L _07705_ (.A1(net622),
    .A2(_01815_),
    .A3(net375),
    .B1(_04196_),
    .B2(net350),
    .Y(_04197_));
 AO32x1_ASAP7_75t_SL _07706_ (.A1(net1911),
    .A2(_04197_),
    .A3(_04197_),
    .B1(net824),
    .B2(net1912),
    .Y(_04198_));
 INVx1_ASAP7_75t_R _07707_ (.A(_01134_),
    .Y(_04199_));
 AO32x1_ASAP7_75t_SL _07708_ (.A1(net622),
    .A2(_01816_),
    .A3(net382),
    .B1(_04199_),
    .B2(net350),
    .Y(_04200_));
 AO32x1_ASAP7_75t_SL _07709_ (.A1(net1911),
    .A2(_04200_),
    .A3(_04200_),
    .B1(net825),
    .B2(net1912),
    .Y(_04201_));
 INVx1_ASAP7_75t_R _07710_ (.A(_01135_),
    .Y(_04202_));
 AO32x1_ASAP7_75t_R _07711_ (.A1(net622),
    .A2(_01817_),
    .A3(net382),
    .B1(_04202_),
    .B2(net350),
    .Y(_04203_));
 AO32x1_ASAP7_75t_SL _07712_ (.A1(net1911),
    .A2(_04203_),
    .A3(_04203_),
    .B1(net826),
    .B2(net1912),
    .Y(_04204_));
 INVx1_ASAP7_75t_R _07713_ (.A(_01136_),
    .Y(_04205_));
 AO32x1_ASAP7_75t_L _07714_ (.A1(net622),
    .A2(_01818_),
    .A3(net382),
    .B1(_04205_),
    .B2(net350),
    .Y(_04206_));
 AO32x1_ASAP7_75t_SL _07715_ (.A1(net1911),
    .A2(_04206_),
    .A3(_04206_),
    .B1(net827),
    .B2(net1912),
    .Y(_04207_));
 INVx1_ASAP7_75t_R _07716_ (.A(_01137_),
    .Y(_04208_));
 AO32x1_ASAP7_75t_L _07717_ (.A1(net622),
    .A2(_01819_),
    .A3(net382),
    .B1(_04208_),
    .B2(net350),
    .Y(_04209_));
 AO32x1_ASAP7_75t_SL _07718_ (.A1(net1911),
    .A2(_04209_),
    .A3(_04209_),
    .B1(net828),
    .B2(net1912),
    .Y(_04210_));
 INVx1_ASAP7_75t_R _07719_ (.A(_01138_),
    .Y(_04211_));
 AO32x1_ASAP7_75t_R _07720_ (.A1(net622),
    .A2(_01820_),
    .A3(net382),
    .B1(_04211_),
    .B2(net350),
    .Y(_04212_));
 AO32x1_ASAP7_75t_SL _07721_ (.A1(net1911),
    .A2(_04212_),
    .A3(_04212_),
    .B1(net830),
    .B2(net1912),
    .Y(_04213_));
 INVx1_ASAP7_75t_R _07722_ (.A(_01139_),
    .Y(_04214_));
 AO32x1_ASAP7_75t_L _07723_ (.A1(net622),
    .A2(_01821_),
    .A3(net382),
    .B1(_04214_),
    .B2(net350),
    .Y(_04215_));
 AO32x1_ASAP7_75t_SL _07724_ (.A1(net1911),
    .A2(_04215_),
    .A3(_04215_),
    .B1(net831),
    .B2(net1912),
    .Y(_04216_));
 INVx1_ASAP7_75t_R _07725_ (.A(_01140_),
    .Y(_04217_));
 AO32x1_ASAP7_75t_L _07726_ (.A1(net622),
    .A2(_01822_),
    .A3(net382),
    .B1(_04217_),
    .B2(net350),
    .Y(_04218_));
 AO32x1_ASAP7_75t_SL _07727_ (.A1(net1911),
    .A2(_04218_),
    .A3(_04218_),
    .B1(net832),
    .B2(net1912),
    .Y(_04219_));
 INVx1_ASAP7_75t_R _07728_ (.A(_01141_),
    .Y(_04220_));
 AO32x1_ASAP7_75t_L _07729_ (.A1(net622),
    .A2(_01823_),
    .A3(net382),
    .B1(_04220_),
    .B2(net350),
    .Y(_04221_));
 AO32x1_ASAP7_75t_SL _07730_ (.A1(net2403),
    .A2(_04221_),
    .A3(_04221_),
    .B1(net833),
    .B2(net1912),
    .Y(_04222_));
 INVx1_ASAP7_75t_R _07731_ (.A(_01142_),
    .Y(_04223_));
 AO32x1_ASAP7_75t_L _07732_ (.A1(net622),
    .A2(_01824_),
    .A3(net382),
    .B1(_04223_),
    .B2(net350),
    .Y(_04224_));
 AO32x1_ASAP7_75t_SL _07733_ (.A1(net1911),
    .A2(_04224_),
    .A3(_04224_),
    .B1(net834),
    .B2(net1912),
    .Y(_04225_));
 INVx1_ASAP7_75t_R _07734_ (.A(_01143_),
    .Y(_04226_));
 AO32x1_ASAP7_75t_L _07735_ (.A1(net622),
    .A2(_01825_),
    .A3(net382),
    .B1(_04226_),
    .B2(net350),
    .Y(_04227_));
 AO32x1_ASAP7_75t_SL _07736_ (.A1(net2403),
    .A2(_04227_),
    .A3(_04227_),
    .B1(net835),
    .B2(net1912),
    .Y(_04228_));
 AND2x2_ASAP7_75t_R _07737_ (.A(_02026_),
    .B(_02024_),
    .Y(_04229_));
 OR2x2_ASAP7_75t_R _07738_ (.A(_04229_),
    .B(net1938),
    .Y(_04230_));
 INVx4_ASAP7_75t_R _07739_ (.A(_04230_),
    .Y(_04231_));
 AO32x1_ASAP7_75t_R _07740_ (.A1(net1935),
    .A2(_01710_),
    .A3(net375),
    .B1(_03880_),
    .B2(net513),
    .Y(_04232_));
 AO32x1_ASAP7_75t_R _07741_ (.A1(net1935),
    .A2(_01711_),
    .A3(net375),
    .B1(_03884_),
    .B2(net513),
    .Y(_04233_));
 AO32x1_ASAP7_75t_R _07742_ (.A1(net1935),
    .A2(_01712_),
    .A3(net375),
    .B1(_03887_),
    .B2(net513),
    .Y(_04234_));
 AO32x1_ASAP7_75t_R _07743_ (.A1(net1935),
    .A2(_01713_),
    .A3(net375),
    .B1(_03890_),
    .B2(net513),
    .Y(_04235_));
 AO32x1_ASAP7_75t_R _07744_ (.A1(net1935),
    .A2(_01714_),
    .A3(net382),
    .B1(_03893_),
    .B2(net513),
    .Y(_04236_));
 AO32x1_ASAP7_75t_R _07745_ (.A1(net1935),
    .A2(_01715_),
    .A3(net382),
    .B1(_03896_),
    .B2(net513),
    .Y(_04237_));
 AO32x1_ASAP7_75t_R _07746_ (.A1(net1935),
    .A2(_01716_),
    .A3(net382),
    .B1(_03899_),
    .B2(net513),
    .Y(_04238_));
 AO32x1_ASAP7_75t_R _07747_ (.A1(net1935),
    .A2(_01717_),
    .A3(net382),
    .B1(_03902_),
    .B2(net513),
    .Y(_04239_));
 AO32x1_ASAP7_75t_R _07748_ (.A1(net1933),
    .A2(_01718_),
    .A3(net599),
    .B1(_03905_),
    .B2(net511),
    .Y(_04240_));
 AO32x1_ASAP7_75t_R _07749_ (.A1(net1933),
    .A2(_01719_),
    .A3(net599),
    .B1(_03908_),
    .B2(net511),
    .Y(_04241_));
 AO32x1_ASAP7_75t_R _07750_ (.A1(net1933),
    .A2(_01720_),
    .A3(net373),
    .B1(_03911_),
    .B2(net511),
    .Y(_04242_));
 AO32x1_ASAP7_75t_R _07751_ (.A1(net1933),
    .A2(_01721_),
    .A3(net373),
    .B1(_03914_),
    .B2(net511),
    .Y(_04243_));
 AO32x1_ASAP7_75t_R _07752_ (.A1(net1933),
    .A2(_01722_),
    .A3(net599),
    .B1(_03917_),
    .B2(net511),
    .Y(_04244_));
 AO32x1_ASAP7_75t_R _07753_ (.A1(net1933),
    .A2(_01723_),
    .A3(net373),
    .B1(_03920_),
    .B2(net511),
    .Y(_04245_));
 AO32x1_ASAP7_75t_R _07754_ (.A1(net1933),
    .A2(_01724_),
    .A3(net373),
    .B1(_03923_),
    .B2(net511),
    .Y(_04246_));
 AO32x1_ASAP7_75t_R _07755_ (.A1(net1933),
    .A2(_01725_),
    .A3(net599),
    .B1(_03926_),
    .B2(net511),
    .Y(_04247_));
 AO32x1_ASAP7_75t_R _07756_ (.A1(net1933),
    .A2(_01726_),
    .A3(net373),
    .B1(_03929_),
    .B2(net511),
    .Y(_04248_));
 AO32x1_ASAP7_75t_R _07757_ (.A1(net1933),
    .A2(_01727_),
    .A3(net599),
    .B1(_03932_),
    .B2(net511),
    .Y(_04249_));
 AO32x1_ASAP7_75t_R _07758_ (.A1(net1933),
    .A2(_01728_),
    .A3(net599),
    .B1(_03935_),
    .B2(net511),
    .Y(_04250_));
 AO32x1_ASAP7_75t_R _07759_ (.A1(net1933),
    .A2(_01729_),
    .A3(net373),
    .B1(_03938_),
    .B2(net511),
    .Y(_04251_));
 AO32x1_ASAP7_75t_R _07760_ (.A1(net1933),
    .A2(_01730_),
    .A3(net599),
    .B1(_03941_),
    .B2(net511),
    .Y(_04252_));
 AO32x1_ASAP7_75t_R _07761_ (.A1(net1933),
    .A2(_01731_),
    .A3(net381),
    .B1(_03944_),
    .B2(net511),
    .Y(_04253_));
 AO32x1_ASAP7_75t_R _07762_ (.A1(net1933),
    .A2(_01732_),
    .A3(net381),
    .B1(_03947_),
    .B2(net511),
    .Y(_04254_));
 AO32x1_ASAP7_75t_R _07763_ (.A1(net1933),
    .A2(_01733_),
    .A3(net373),
    .B1(_03950_),
    .B2(net511),
    .Y(_04255_));
 AO32x1_ASAP7_75t_R _07764_ (.A1(net1933),
    .A2(_01734_),
    .A3(net381),
    .B1(_03953_),
    .B2(net511),
    .Y(_04256_));
 AO32x1_ASAP7_75t_R _07765_ (.A1(net1933),
    .A2(_01735_),
    .A3(net381),
    .B1(_03956_),
    .B2(net511),
    .Y(_04257_));
 AO32x1_ASAP7_75t_R _07766_ (.A1(net1933),
    .A2(_01736_),
    .A3(net381),
    .B1(_03959_),
    .B2(net511),
    .Y(_04258_));
 AO32x1_ASAP7_75t_R _07767_ (.A1(net1933),
    .A2(_01737_),
    .A3(net381),
    .B1(_03962_),
    .B2(net511),
    .Y(_04259_));
 AO32x1_ASAP7_75t_R _07768_ (.A1(net1933),
    .A2(_01738_),
    .A3(net382),
    .B1(_03965_),
    .B2(net511),
    .Y(_04260_));
 AO32x1_ASAP7_75t_R _07769_ (.A1(net1933),
    .A2(_01739_),
    .A3(net382),
    .B1(_03968_),
    .B2(net511),
    .Y(_04261_));
 AO32x1_ASAP7_75t_R _07770_ (.A1(net1933),
    .A2(_01740_),
    .A3(net375),
    .B1(_03971_),
    .B2(net511),
    .Y(_04262_));
 AO32x1_ASAP7_75t_R _07771_ (.A1(net1933),
    .A2(_01741_),
    .A3(net375),
    .B1(_03974_),
    .B2(net511),
    .Y(_04263_));
 AO32x1_ASAP7_75t_R _07772_ (.A1(net1933),
    .A2(_01742_),
    .A3(net382),
    .B1(_03977_),
    .B2(net511),
    .Y(_04264_));
 AO32x1_ASAP7_75t_R _07773_ (.A1(net1933),
    .A2(_01743_),
    .A3(net375),
    .B1(_03980_),
    .B2(net511),
    .Y(_04265_));
 AO32x1_ASAP7_75t_R _07774_ (.A1(net1933),
    .A2(_01744_),
    .A3(net382),
    .B1(_03983_),
    .B2(net511),
    .Y(_04266_));
 AO32x1_ASAP7_75t_R _07775_ (.A1(net1935),
    .A2(_01745_),
    .A3(net382),
    .B1(_03986_),
    .B2(net513),
    .Y(_04267_));
 AO32x1_ASAP7_75t_R _07776_ (.A1(net1933),
    .A2(_01746_),
    .A3(net378),
    .B1(_03989_),
    .B2(net511),
    .Y(_04268_));
 AO32x1_ASAP7_75t_R _07777_ (.A1(net1933),
    .A2(_01747_),
    .A3(net382),
    .B1(_03992_),
    .B2(net511),
    .Y(_04269_));
 AO32x1_ASAP7_75t_R _07778_ (.A1(net1935),
    .A2(_01748_),
    .A3(net382),
    .B1(_03995_),
    .B2(net513),
    .Y(_04270_));
 AO32x1_ASAP7_75t_R _07779_ (.A1(net1933),
    .A2(_01749_),
    .A3(net382),
    .B1(_03998_),
    .B2(net511),
    .Y(_04271_));
 AO32x1_ASAP7_75t_R _07780_ (.A1(net1935),
    .A2(_01750_),
    .A3(net379),
    .B1(_04001_),
    .B2(net513),
    .Y(_04272_));
 AO32x1_ASAP7_75t_R _07781_ (.A1(net1935),
    .A2(_01751_),
    .A3(net379),
    .B1(_04004_),
    .B2(net513),
    .Y(_04273_));
 AO32x1_ASAP7_75t_R _07782_ (.A1(net1933),
    .A2(_01752_),
    .A3(net379),
    .B1(_04007_),
    .B2(net511),
    .Y(_04274_));
 AO32x1_ASAP7_75t_R _07783_ (.A1(net1933),
    .A2(_01753_),
    .A3(net379),
    .B1(_04010_),
    .B2(net511),
    .Y(_04275_));
 AO32x1_ASAP7_75t_R _07784_ (.A1(net1935),
    .A2(_01754_),
    .A3(net379),
    .B1(_04013_),
    .B2(net513),
    .Y(_04276_));
 AO32x1_ASAP7_75t_R _07785_ (.A1(net1935),
    .A2(_01755_),
    .A3(net379),
    .B1(_04016_),
    .B2(net513),
    .Y(_04277_));
 AO32x1_ASAP7_75t_R _07786_ (.A1(net1935),
    .A2(_01756_),
    .A3(net379),
    .B1(_04019_),
    .B2(net513),
    .Y(_04278_));
 AO32x1_ASAP7_75t_R _07787_ (.A1(net1935),
    .A2(_01757_),
    .A3(net379),
    .B1(_04022_),
    .B2(net513),
    .Y(_04279_));
 AO32x1_ASAP7_75t_R _07788_ (.A1(net1935),
    .A2(_01758_),
    .A3(net379),
    .B1(_04025_),
    .B2(net513),
    .Y(_04280_));
 AO32x1_ASAP7_75t_R _07789_ (.A1(net1935),
    .A2(_01759_),
    .A3(net379),
    .B1(_04028_),
    .B2(net513),
    .Y(_04281_));
 AO32x1_ASAP7_75t_R _07790_ (.A1(net1935),
    .A2(_01760_),
    .A3(net379),
    .B1(_04031_),
    .B2(net513),
    .Y(_04282_));
 AO32x1_ASAP7_75t_R _07791_ (.A1(net1935),
    .A2(_01761_),
    .A3(net379),
    .B1(_04034_),
    .B2(net513),
    .Y(_04283_));
 AO32x1_ASAP7_75t_R _07792_ (.A1(net1933),
    .A2(_01762_),
    .A3(net382),
    .B1(_04037_),
    .B2(net511),
    .Y(_04284_));
 AO32x1_ASAP7_75t_R _07793_ (.A1(net1935),
    .A2(_01763_),
    .A3(net379),
    .B1(_04040_),
    .B2(net513),
    .Y(_04285_));
 AO32x1_ASAP7_75t_R _07794_ (.A1(net1935),
    .A2(_01764_),
    .A3(net379),
    .B1(_04043_),
    .B2(net513),
    .Y(_04286_));
 AO32x1_ASAP7_75t_R _07795_ (.A1(net1935),
    .A2(_01765_),
    .A3(net379),
    .B1(_04046_),
    .B2(net513),
    .Y(_04287_));
 AO32x1_ASAP7_75t_R _07796_ (.A1(net1933),
    .A2(_01766_),
    .A3(net381),
    .B1(_04049_),
    .B2(net511),
    .Y(_04288_));
 AO32x1_ASAP7_75t_R _07797_ (.A1(net1933),
    .A2(_01767_),
    .A3(net378),
    .B1(_04052_),
    .B2(net511),
    .Y(_04289_));
 AO32x1_ASAP7_75t_R _07798_ (.A1(net1933),
    .A2(_01768_),
    .A3(net382),
    .B1(_04055_),
    .B2(net511),
    .Y(_04290_));
 AO32x1_ASAP7_75t_R _07799_ (.A1(net1934),
    .A2(_01769_),
    .A3(net378),
    .B1(_04058_),
    .B2(_04231_),
    .Y(_04291_));
 AO32x1_ASAP7_75t_R _07800_ (.A1(net1934),
    .A2(_01770_),
    .A3(net598),
    .B1(_04061_),
    .B2(_04231_),
    .Y(_04292_));
 AO32x1_ASAP7_75t_R _07801_ (.A1(net1934),
    .A2(_01771_),
    .A3(net598),
    .B1(_04064_),
    .B2(_04231_),
    .Y(_04293_));
 AO32x1_ASAP7_75t_R _07802_ (.A1(net1934),
    .A2(_01772_),
    .A3(net378),
    .B1(_04067_),
    .B2(_04231_),
    .Y(_04294_));
 AO32x1_ASAP7_75t_R _07803_ (.A1(net1934),
    .A2(_01773_),
    .A3(net378),
    .B1(_04070_),
    .B2(_04231_),
    .Y(_04295_));
 AO32x1_ASAP7_75t_R _07804_ (.A1(net1934),
    .A2(_01774_),
    .A3(net598),
    .B1(_04073_),
    .B2(_04231_),
    .Y(_04296_));
 AO32x1_ASAP7_75t_R _07805_ (.A1(net1933),
    .A2(_01775_),
    .A3(net378),
    .B1(_04076_),
    .B2(net511),
    .Y(_04297_));
 AO32x1_ASAP7_75t_R _07806_ (.A1(net1934),
    .A2(_01776_),
    .A3(net598),
    .B1(_04079_),
    .B2(_04231_),
    .Y(_04298_));
 AO32x1_ASAP7_75t_R _07807_ (.A1(net1934),
    .A2(_01777_),
    .A3(net598),
    .B1(_04082_),
    .B2(_04231_),
    .Y(_04299_));
 AO32x1_ASAP7_75t_R _07808_ (.A1(net1934),
    .A2(_01778_),
    .A3(net598),
    .B1(_04085_),
    .B2(_04231_),
    .Y(_04300_));
 AO32x1_ASAP7_75t_R _07809_ (.A1(net1934),
    .A2(_01779_),
    .A3(net598),
    .B1(_04088_),
    .B2(_04231_),
    .Y(_04301_));
 AO32x1_ASAP7_75t_R _07810_ (.A1(net1934),
    .A2(_01780_),
    .A3(net598),
    .B1(_04091_),
    .B2(_04231_),
    .Y(_04302_));
 AO32x1_ASAP7_75t_R _07811_ (.A1(net1934),
    .A2(_01781_),
    .A3(net598),
    .B1(_04094_),
    .B2(_04231_),
    .Y(_04303_));
 AO32x1_ASAP7_75t_R _07812_ (.A1(net1934),
    .A2(_01782_),
    .A3(net377),
    .B1(_04097_),
    .B2(_04231_),
    .Y(_04304_));
 AO32x1_ASAP7_75t_R _07813_ (.A1(net1934),
    .A2(_01783_),
    .A3(net377),
    .B1(_04100_),
    .B2(_04231_),
    .Y(_04305_));
 AO32x1_ASAP7_75t_R _07814_ (.A1(net1934),
    .A2(_01784_),
    .A3(net377),
    .B1(_04103_),
    .B2(_04231_),
    .Y(_04306_));
 AO32x1_ASAP7_75t_R _07815_ (.A1(net1934),
    .A2(_01785_),
    .A3(net377),
    .B1(_04106_),
    .B2(_04231_),
    .Y(_04307_));
 AO32x1_ASAP7_75t_R _07816_ (.A1(net1934),
    .A2(_01786_),
    .A3(net377),
    .B1(_04109_),
    .B2(_04231_),
    .Y(_04308_));
 AO32x1_ASAP7_75t_R _07817_ (.A1(net1933),
    .A2(_01787_),
    .A3(net377),
    .B1(_04112_),
    .B2(net511),
    .Y(_04309_));
 AO32x1_ASAP7_75t_R _07818_ (.A1(net1934),
    .A2(_01788_),
    .A3(net377),
    .B1(_04115_),
    .B2(_04231_),
    .Y(_04310_));
 AO32x1_ASAP7_75t_R _07819_ (.A1(net1934),
    .A2(_01789_),
    .A3(net377),
    .B1(_04118_),
    .B2(_04231_),
    .Y(_04311_));
 AO32x1_ASAP7_75t_R _07820_ (.A1(net1934),
    .A2(_01790_),
    .A3(net377),
    .B1(_04121_),
    .B2(_04231_),
    .Y(_04312_));
 AO32x1_ASAP7_75t_R _07821_ (.A1(net1934),
    .A2(_01791_),
    .A3(net377),
    .B1(_04124_),
    .B2(_04231_),
    .Y(_04313_));
 AO32x1_ASAP7_75t_R _07822_ (.A1(net1934),
    .A2(_01792_),
    .A3(net377),
    .B1(_04127_),
    .B2(_04231_),
    .Y(_04314_));
 AO32x1_ASAP7_75t_R _07823_ (.A1(net1934),
    .A2(_01793_),
    .A3(net377),
    .B1(_04130_),
    .B2(_04231_),
    .Y(_04315_));
 AO32x1_ASAP7_75t_R _07824_ (.A1(net1933),
    .A2(_01794_),
    .A3(net377),
    .B1(_04133_),
    .B2(net511),
    .Y(_04316_));
 AO32x1_ASAP7_75t_R _07825_ (.A1(net1934),
    .A2(_01795_),
    .A3(net377),
    .B1(_04136_),
    .B2(_04231_),
    .Y(_04317_));
 AO32x1_ASAP7_75t_R _07826_ (.A1(net1934),
    .A2(_01796_),
    .A3(net377),
    .B1(_04139_),
    .B2(_04231_),
    .Y(_04318_));
 AO32x1_ASAP7_75t_R _07827_ (.A1(net1934),
    .A2(_01797_),
    .A3(net377),
    .B1(_04142_),
    .B2(_04231_),
    .Y(_04319_));
 AO32x1_ASAP7_75t_R _07828_ (.A1(net1934),
    .A2(_01798_),
    .A3(net379),
    .B1(_04145_),
    .B2(_04231_),
    .Y(_04320_));
 AO32x1_ASAP7_75t_R _07829_ (.A1(net1934),
    .A2(_01799_),
    .A3(net598),
    .B1(_04148_),
    .B2(_04231_),
    .Y(_04321_));
 AO32x1_ASAP7_75t_R _07830_ (.A1(net1934),
    .A2(_01800_),
    .A3(net598),
    .B1(_04151_),
    .B2(_04231_),
    .Y(_04322_));
 AO32x1_ASAP7_75t_R _07831_ (.A1(net1934),
    .A2(_01801_),
    .A3(net598),
    .B1(_04154_),
    .B2(_04231_),
    .Y(_04323_));
 AO32x1_ASAP7_75t_R _07832_ (.A1(net1934),
    .A2(_01802_),
    .A3(net598),
    .B1(_04157_),
    .B2(_04231_),
    .Y(_04324_));
 AO32x1_ASAP7_75t_R _07833_ (.A1(net1934),
    .A2(_01803_),
    .A3(net379),
    .B1(_04160_),
    .B2(_04231_),
    .Y(_04325_));
 AO32x1_ASAP7_75t_R _07834_ (.A1(net1934),
    .A2(_01804_),
    .A3(net379),
    .B1(_04163_),
    .B2(_04231_),
    .Y(_04326_));
 AO32x1_ASAP7_75t_R _07835_ (.A1(net1934),
    .A2(_01805_),
    .A3(net379),
    .B1(_04166_),
    .B2(_04231_),
    .Y(_04327_));
 AO32x1_ASAP7_75t_R _07836_ (.A1(net1934),
    .A2(_01806_),
    .A3(net379),
    .B1(_04169_),
    .B2(_04231_),
    .Y(_04328_));
 AO32x1_ASAP7_75t_R _07837_ (.A1(net1934),
    .A2(_01807_),
    .A3(net379),
    .B1(_04172_),
    .B2(_04231_),
    .Y(_04329_));
 AO32x1_ASAP7_75t_R _07838_ (.A1(net1934),
    .A2(_01808_),
    .A3(net598),
    .B1(_04175_),
    .B2(_04231_),
    .Y(_04330_));
 AO32x1_ASAP7_75t_R _07839_ (.A1(net1934),
    .A2(_01809_),
    .A3(net379),
    .B1(_04178_),
    .B2(_04231_),
    .Y(_04331_));
 AO32x1_ASAP7_75t_R _07840_ (.A1(net1935),
    .A2(_01810_),
    .A3(net375),
    .B1(_04181_),
    .B2(net513),
    .Y(_04332_));
 AO32x1_ASAP7_75t_R _07841_ (.A1(net1935),
    .A2(_01811_),
    .A3(net375),
    .B1(_04184_),
    .B2(net513),
    .Y(_04333_));
 AO32x1_ASAP7_75t_R _07842_ (.A1(net1935),
    .A2(_01812_),
    .A3(net375),
    .B1(_04187_),
    .B2(net513),
    .Y(_04334_));
 AO32x1_ASAP7_75t_R _07843_ (.A1(net1935),
    .A2(_01813_),
    .A3(net375),
    .B1(_04190_),
    .B2(net513),
    .Y(_04335_));
 AO32x1_ASAP7_75t_R _07844_ (.A1(net1935),
    .A2(_01814_),
    .A3(net375),
    .B1(_04193_),
    .B2(net513),
    .Y(_04336_));
 AO32x1_ASAP7_75t_R _07845_ (.A1(net1935),
    .A2(_01815_),
    .A3(net375),
    .B1(_04196_),
    .B2(net513),
    .Y(_04337_));
 AO32x1_ASAP7_75t_R _07846_ (.A1(net1935),
    .A2(_01816_),
    .A3(net382),
    .B1(_04199_),
    .B2(net513),
    .Y(_04338_));
 AO32x1_ASAP7_75t_R _07847_ (.A1(net1935),
    .A2(_01817_),
    .A3(net382),
    .B1(_04202_),
    .B2(net513),
    .Y(_04339_));
 AO32x1_ASAP7_75t_R _07848_ (.A1(net1935),
    .A2(_01818_),
    .A3(net382),
    .B1(_04205_),
    .B2(net513),
    .Y(_04340_));
 AO32x1_ASAP7_75t_R _07849_ (.A1(net1935),
    .A2(_01819_),
    .A3(net382),
    .B1(_04208_),
    .B2(net513),
    .Y(_04341_));
 AO32x1_ASAP7_75t_R _07850_ (.A1(net1935),
    .A2(_01820_),
    .A3(net382),
    .B1(_04211_),
    .B2(net513),
    .Y(_04342_));
 AO32x1_ASAP7_75t_R _07851_ (.A1(net1935),
    .A2(_01821_),
    .A3(net375),
    .B1(_04214_),
    .B2(net513),
    .Y(_04343_));
 AO32x1_ASAP7_75t_R _07852_ (.A1(net1935),
    .A2(_01822_),
    .A3(net382),
    .B1(_04217_),
    .B2(net513),
    .Y(_04344_));
 AO32x1_ASAP7_75t_R _07853_ (.A1(net1935),
    .A2(_01823_),
    .A3(net375),
    .B1(_04220_),
    .B2(net513),
    .Y(_04345_));
 AO32x1_ASAP7_75t_R _07854_ (.A1(net1935),
    .A2(_01824_),
    .A3(net382),
    .B1(_04223_),
    .B2(net513),
    .Y(_04346_));
 AO32x1_ASAP7_75t_R _07855_ (.A1(net1935),
    .A2(_01825_),
    .A3(net382),
    .B1(_04226_),
    .B2(net513),
    .Y(_04347_));
 AND2x2_ASAP7_75t_R _07856_ (.A(net574),
    .B(_02021_),
    .Y(_04348_));
 INVx1_ASAP7_75t_R _07857_ (.A(_04348_),
    .Y(_04349_));
 AO32x1_ASAP7_75t_R _07858_ (.A1(_04349_),
    .A2(net444),
    .A3(_02015_),
    .B1(net312),
    .B2(_04348_),
    .Y(_04350_));
 AO332x1_ASAP7_75t_R _07859_ (.A1(net314),
    .A2(_04348_),
    .A3(_04348_),
    .B1(_02016_),
    .B2(net312),
    .B3(_04349_),
    .C1(net314),
    .C2(net313),
    .Y(_04351_));
 AND2x2_ASAP7_75t_R _07860_ (.A(net444),
    .B(_04351_),
    .Y(_04352_));
 AND2x2_ASAP7_75t_R _07861_ (.A(net312),
    .B(net314),
    .Y(_04353_));
 AND2x2_ASAP7_75t_R _07862_ (.A(_02017_),
    .B(_04353_),
    .Y(_04354_));
 INVx1_ASAP7_75t_R _07863_ (.A(_04354_),
    .Y(_04355_));
 OA211x2_ASAP7_75t_R _07864_ (.A1(_04353_),
    .A2(_02017_),
    .B(net444),
    .C(_04355_),
    .Y(_04356_));
 AO32x1_ASAP7_75t_R _07865_ (.A1(_04356_),
    .A2(_04349_),
    .A3(_04349_),
    .B1(_02017_),
    .B2(_04348_),
    .Y(_04357_));
 AND2x2_ASAP7_75t_R _07866_ (.A(_02018_),
    .B(_04354_),
    .Y(_04358_));
 INVx1_ASAP7_75t_R _07867_ (.A(_04358_),
    .Y(_04359_));
 OA211x2_ASAP7_75t_R _07868_ (.A1(_04354_),
    .A2(_02018_),
    .B(_04359_),
    .C(net444),
    .Y(_04360_));
 AO32x1_ASAP7_75t_R _07869_ (.A1(_04360_),
    .A2(_04349_),
    .A3(_04349_),
    .B1(_02018_),
    .B2(_04348_),
    .Y(_04361_));
 OR2x2_ASAP7_75t_R _07870_ (.A(_04359_),
    .B(_01148_),
    .Y(_04362_));
 OA211x2_ASAP7_75t_R _07871_ (.A1(_04358_),
    .A2(_02019_),
    .B(_04362_),
    .C(net444),
    .Y(_04363_));
 AO32x1_ASAP7_75t_R _07872_ (.A1(_04363_),
    .A2(_04349_),
    .A3(_04349_),
    .B1(_02019_),
    .B2(_04348_),
    .Y(_04364_));
 XOR2x2_ASAP7_75t_R _07873_ (.A(_04362_),
    .B(_01149_),
    .Y(_04365_));
 AO32x1_ASAP7_75t_R _07874_ (.A1(_04365_),
    .A2(net444),
    .A3(_02006_),
    .B1(_02020_),
    .B2(_04348_),
    .Y(_04366_));
 OR2x2_ASAP7_75t_R _07875_ (.A(net332),
    .B(net1938),
    .Y(_04367_));
 INVx1_ASAP7_75t_R _07876_ (.A(_04367_),
    .Y(_04368_));
 AO32x1_ASAP7_75t_R _07877_ (.A1(_04367_),
    .A2(net375),
    .A3(_01150_),
    .B1(_02009_),
    .B2(_04368_),
    .Y(_04369_));
 AND2x2_ASAP7_75t_R _07878_ (.A(_02009_),
    .B(net319),
    .Y(_04370_));
 INVx1_ASAP7_75t_R _07879_ (.A(_04370_),
    .Y(_04371_));
 OA211x2_ASAP7_75t_R _07880_ (.A1(net319),
    .A2(_02009_),
    .B(net375),
    .C(_04371_),
    .Y(_04372_));
 AO32x1_ASAP7_75t_R _07881_ (.A1(_04372_),
    .A2(_04367_),
    .A3(_04367_),
    .B1(net319),
    .B2(_04368_),
    .Y(_04373_));
 AND2x2_ASAP7_75t_R _07882_ (.A(_02011_),
    .B(_04370_),
    .Y(_04374_));
 AO332x1_ASAP7_75t_R _07883_ (.A1(_02011_),
    .A2(_04368_),
    .A3(_04368_),
    .B1(_01152_),
    .B2(_04370_),
    .B3(_04367_),
    .C1(_02011_),
    .C2(_04371_),
    .Y(_04375_));
 AND2x2_ASAP7_75t_R _07884_ (.A(net375),
    .B(_04375_),
    .Y(_04376_));
 AND2x2_ASAP7_75t_R _07885_ (.A(_02012_),
    .B(_04374_),
    .Y(_04377_));
 INVx1_ASAP7_75t_R _07886_ (.A(_04377_),
    .Y(_04378_));
 OA211x2_ASAP7_75t_R _07887_ (.A1(_04374_),
    .A2(_02012_),
    .B(_04378_),
    .C(net375),
    .Y(_04379_));
 AO32x1_ASAP7_75t_R _07888_ (.A1(_04379_),
    .A2(_04367_),
    .A3(_04367_),
    .B1(_02012_),
    .B2(_04368_),
    .Y(_04380_));
 OR2x2_ASAP7_75t_R _07889_ (.A(_04378_),
    .B(_01154_),
    .Y(_04381_));
 OA211x2_ASAP7_75t_R _07890_ (.A1(_04377_),
    .A2(_02013_),
    .B(_04381_),
    .C(net375),
    .Y(_04382_));
 AO32x1_ASAP7_75t_R _07891_ (.A1(_04382_),
    .A2(_04367_),
    .A3(_04367_),
    .B1(_02013_),
    .B2(_04368_),
    .Y(_04383_));
 XOR2x2_ASAP7_75t_R _07892_ (.A(_04381_),
    .B(_01155_),
    .Y(_04384_));
 AO32x1_ASAP7_75t_R _07893_ (.A1(_04384_),
    .A2(_04367_),
    .A3(net375),
    .B1(_02014_),
    .B2(_04368_),
    .Y(_04385_));
 INVx1_ASAP7_75t_R _07894_ (.A(_01302_),
    .Y(_04386_));
 AND2x2_ASAP7_75t_R _07895_ (.A(net574),
    .B(net332),
    .Y(_04387_));
 INVx1_ASAP7_75t_R _07896_ (.A(_04387_),
    .Y(_04388_));
 NOR2x1_ASAP7_75t_R _07897_ (.A(net332),
    .B(net574),
    .Y(_04389_));
 OR2x2_ASAP7_75t_R _07898_ (.A(_01251_),
    .B(_01252_),
    .Y(_04390_));
 OR3x1_ASAP7_75t_R _07899_ (.A(_04390_),
    .B(_01254_),
    .C(_01253_),
    .Y(_04391_));
 OR2x2_ASAP7_75t_R _07900_ (.A(_04391_),
    .B(_01255_),
    .Y(_04392_));
 OR2x2_ASAP7_75t_R _07901_ (.A(_04392_),
    .B(_01256_),
    .Y(_04393_));
 INVx1_ASAP7_75t_R _07902_ (.A(_04393_),
    .Y(_04394_));
 INVx1_ASAP7_75t_R _07903_ (.A(_01256_),
    .Y(_04395_));
 AND3x1_ASAP7_75t_R _07904_ (.A(_01251_),
    .B(_01252_),
    .C(_01253_),
    .Y(_04396_));
 AND2x2_ASAP7_75t_R _07905_ (.A(_01254_),
    .B(_04396_),
    .Y(_04397_));
 NAND2x1_ASAP7_75t_R _07906_ (.A(_01255_),
    .B(_04397_),
    .Y(_04398_));
 NOR2x1_ASAP7_75t_R _07907_ (.A(_04395_),
    .B(_04398_),
    .Y(_04399_));
 AO32x1_ASAP7_75t_R _07908_ (.A1(_04388_),
    .A2(_04389_),
    .A3(_04394_),
    .B1(_04387_),
    .B2(_04399_),
    .Y(_04400_));
 XNOR2x2_ASAP7_75t_R _07909_ (.A(_01257_),
    .B(_04400_),
    .Y(_04401_));
 AND3x1_ASAP7_75t_R _07910_ (.A(_04386_),
    .B(_01319_),
    .C(_02542_),
    .Y(_04402_));
 AND2x2_ASAP7_75t_R _07911_ (.A(net552),
    .B(_04402_),
    .Y(_04403_));
 AO221x1_ASAP7_75t_L _07912_ (.A1(_02027_),
    .A2(net552),
    .B1(_02533_),
    .B2(_04403_),
    .C(_02713_),
    .Y(_04404_));
 AO221x1_ASAP7_75t_L _07913_ (.A1(net334),
    .A2(net552),
    .B1(_02714_),
    .B2(_04403_),
    .C(_02716_),
    .Y(_04405_));
 NAND2x1_ASAP7_75t_R _07914_ (.A(_00357_),
    .B(net587),
    .Y(_04406_));
 AO21x1_ASAP7_75t_R _07915_ (.A1(_02717_),
    .A2(_04402_),
    .B(_04406_),
    .Y(_04407_));
 AO21x1_ASAP7_75t_L _07916_ (.A1(net552),
    .A2(_04407_),
    .B(_02719_),
    .Y(_04408_));
 AO221x1_ASAP7_75t_L _07917_ (.A1(net552),
    .A2(_02036_),
    .B1(_02538_),
    .B2(_04403_),
    .C(_02722_),
    .Y(_04409_));
 OR2x2_ASAP7_75t_R _07918_ (.A(_02747_),
    .B(net745),
    .Y(_04410_));
 INVx1_ASAP7_75t_R _07919_ (.A(_04410_),
    .Y(_04411_));
 INVx1_ASAP7_75t_R _07920_ (.A(net732),
    .Y(_04412_));
 OR5x1_ASAP7_75t_R _07921_ (.A(_02820_),
    .B(_04412_),
    .C(net733),
    .D(net734),
    .E(net731),
    .Y(_04413_));
 OA332x1_ASAP7_75t_R _07922_ (.A1(_02822_),
    .A2(_00400_),
    .A3(_00400_),
    .B1(_02756_),
    .B2(_01208_),
    .B3(_01208_),
    .C1(_04413_),
    .C2(_02742_),
    .Y(_04414_));
 INVx1_ASAP7_75t_R _07923_ (.A(_04414_),
    .Y(_04415_));
 INVx1_ASAP7_75t_R _07924_ (.A(net266),
    .Y(_04416_));
 AO21x1_ASAP7_75t_R _07925_ (.A1(net267),
    .A2(_02747_),
    .B(_02749_),
    .Y(_04417_));
 INVx1_ASAP7_75t_R _07926_ (.A(_01219_),
    .Y(_04418_));
 OR4x1_ASAP7_75t_R _07927_ (.A(net735),
    .B(net736),
    .C(net737),
    .D(net738),
    .Y(_04419_));
 NOR2x1_ASAP7_75t_R _07928_ (.A(_04419_),
    .B(_02753_),
    .Y(_04420_));
 AND2x4_ASAP7_75t_R _07929_ (.A(_04420_),
    .B(_04411_),
    .Y(_04421_));
 OR4x1_ASAP7_75t_R _07930_ (.A(_04410_),
    .B(_02821_),
    .C(_04419_),
    .D(_02751_),
    .Y(_04422_));
 INVx1_ASAP7_75t_R _07931_ (.A(_04422_),
    .Y(_04423_));
 AO221x1_ASAP7_75t_R _07932_ (.A1(net706),
    .A2(net362),
    .B1(_04418_),
    .B2(_04421_),
    .C(_04423_),
    .Y(_04424_));
 AO21x1_ASAP7_75t_R _07933_ (.A1(_04411_),
    .A2(_04415_),
    .B(_04424_),
    .Y(_04425_));
 INVx1_ASAP7_75t_R _07934_ (.A(_01220_),
    .Y(_04426_));
 OA332x1_ASAP7_75t_R _07935_ (.A1(_02822_),
    .A2(_00401_),
    .A3(_00401_),
    .B1(_02756_),
    .B2(_01209_),
    .B3(_01209_),
    .C1(_04413_),
    .C2(_01320_),
    .Y(_04427_));
 INVx1_ASAP7_75t_R _07936_ (.A(_04427_),
    .Y(_04428_));
 AO332x1_ASAP7_75t_R _07937_ (.A1(net362),
    .A2(net717),
    .A3(net717),
    .B1(_04421_),
    .B2(_04426_),
    .B3(_04426_),
    .C1(_04428_),
    .C2(_04411_),
    .Y(_04429_));
 INVx1_ASAP7_75t_R _07938_ (.A(_01221_),
    .Y(_04430_));
 INVx1_ASAP7_75t_R _07939_ (.A(_01210_),
    .Y(_04431_));
 NOR2x1_ASAP7_75t_R _07940_ (.A(_04410_),
    .B(_02756_),
    .Y(_04432_));
 NOR2x1_ASAP7_75t_R _07941_ (.A(_04410_),
    .B(_02822_),
    .Y(_04433_));
 AO32x1_ASAP7_75t_R _07942_ (.A1(_04410_),
    .A2(net728),
    .A3(net267),
    .B1(_02776_),
    .B2(_04433_),
    .Y(_04434_));
 AO221x1_ASAP7_75t_R _07943_ (.A1(_04430_),
    .A2(_04421_),
    .B1(_04431_),
    .B2(_04432_),
    .C(_04434_),
    .Y(_04435_));
 INVx1_ASAP7_75t_R _07944_ (.A(_01222_),
    .Y(_04436_));
 INVx1_ASAP7_75t_R _07945_ (.A(_01211_),
    .Y(_04437_));
 AO32x1_ASAP7_75t_R _07946_ (.A1(net362),
    .A2(net739),
    .A3(net739),
    .B1(_02778_),
    .B2(_04433_),
    .Y(_04438_));
 AO221x1_ASAP7_75t_R _07947_ (.A1(_04436_),
    .A2(_04421_),
    .B1(_04437_),
    .B2(_04432_),
    .C(_04438_),
    .Y(_04439_));
 INVx1_ASAP7_75t_R _07948_ (.A(_01223_),
    .Y(_04440_));
 INVx1_ASAP7_75t_R _07949_ (.A(_01212_),
    .Y(_04441_));
 AO32x1_ASAP7_75t_R _07950_ (.A1(_04410_),
    .A2(net748),
    .A3(net267),
    .B1(_02780_),
    .B2(_04433_),
    .Y(_04442_));
 AO221x1_ASAP7_75t_R _07951_ (.A1(_04440_),
    .A2(_04421_),
    .B1(_04441_),
    .B2(_04432_),
    .C(_04442_),
    .Y(_04443_));
 INVx1_ASAP7_75t_R _07952_ (.A(_01224_),
    .Y(_04444_));
 INVx1_ASAP7_75t_R _07953_ (.A(_01213_),
    .Y(_04445_));
 AO32x1_ASAP7_75t_R _07954_ (.A1(net362),
    .A2(net749),
    .A3(net749),
    .B1(_02782_),
    .B2(_04433_),
    .Y(_04446_));
 AO221x1_ASAP7_75t_R _07955_ (.A1(_04444_),
    .A2(_04421_),
    .B1(_04445_),
    .B2(_04432_),
    .C(_04446_),
    .Y(_04447_));
 INVx1_ASAP7_75t_R _07956_ (.A(_01225_),
    .Y(_04448_));
 INVx1_ASAP7_75t_R _07957_ (.A(_01214_),
    .Y(_04449_));
 AO32x1_ASAP7_75t_R _07958_ (.A1(net362),
    .A2(net750),
    .A3(net750),
    .B1(_02784_),
    .B2(_04433_),
    .Y(_04450_));
 AO221x1_ASAP7_75t_R _07959_ (.A1(_04448_),
    .A2(_04421_),
    .B1(_04449_),
    .B2(_04432_),
    .C(_04450_),
    .Y(_04451_));
 INVx1_ASAP7_75t_R _07960_ (.A(_01226_),
    .Y(_04452_));
 INVx1_ASAP7_75t_R _07961_ (.A(_01215_),
    .Y(_04453_));
 AO32x1_ASAP7_75t_R _07962_ (.A1(_04410_),
    .A2(net751),
    .A3(net267),
    .B1(_02786_),
    .B2(_04433_),
    .Y(_04454_));
 AO221x1_ASAP7_75t_R _07963_ (.A1(_04452_),
    .A2(_04421_),
    .B1(_04453_),
    .B2(_04432_),
    .C(_04454_),
    .Y(_04455_));
 INVx1_ASAP7_75t_R _07964_ (.A(_01227_),
    .Y(_04456_));
 INVx1_ASAP7_75t_R _07965_ (.A(_01216_),
    .Y(_04457_));
 AO32x1_ASAP7_75t_R _07966_ (.A1(_04433_),
    .A2(_02788_),
    .A3(_02788_),
    .B1(net752),
    .B2(net362),
    .Y(_04458_));
 AO221x1_ASAP7_75t_R _07967_ (.A1(_04456_),
    .A2(_04421_),
    .B1(_04457_),
    .B2(_04432_),
    .C(_04458_),
    .Y(_04459_));
 INVx1_ASAP7_75t_R _07968_ (.A(_01228_),
    .Y(_04460_));
 INVx1_ASAP7_75t_R _07969_ (.A(_01217_),
    .Y(_04461_));
 AO221x1_ASAP7_75t_R _07970_ (.A1(_02790_),
    .A2(_04433_),
    .B1(net753),
    .B2(net362),
    .C(_04423_),
    .Y(_04462_));
 AO221x1_ASAP7_75t_R _07971_ (.A1(_04460_),
    .A2(_04421_),
    .B1(_04461_),
    .B2(_04432_),
    .C(_04462_),
    .Y(_04463_));
 INVx1_ASAP7_75t_R _07972_ (.A(_01229_),
    .Y(_04464_));
 INVx1_ASAP7_75t_R _07973_ (.A(_01218_),
    .Y(_04465_));
 AO221x1_ASAP7_75t_R _07974_ (.A1(_02792_),
    .A2(_04433_),
    .B1(net707),
    .B2(net362),
    .C(_04423_),
    .Y(_04466_));
 AO221x1_ASAP7_75t_R _07975_ (.A1(_04464_),
    .A2(_04421_),
    .B1(_04465_),
    .B2(_04432_),
    .C(_04466_),
    .Y(_04467_));
 INVx1_ASAP7_75t_R _07976_ (.A(_01230_),
    .Y(_04468_));
 AO332x1_ASAP7_75t_R _07977_ (.A1(net362),
    .A2(net708),
    .A3(net708),
    .B1(net355),
    .B2(_02794_),
    .B3(_02794_),
    .C1(_04421_),
    .C2(_04468_),
    .Y(_04469_));
 INVx1_ASAP7_75t_R _07978_ (.A(_01231_),
    .Y(_04470_));
 AO221x1_ASAP7_75t_R _07979_ (.A1(net709),
    .A2(net362),
    .B1(_02796_),
    .B2(net355),
    .C(_04423_),
    .Y(_04471_));
 AO21x1_ASAP7_75t_R _07980_ (.A1(_04470_),
    .A2(_04421_),
    .B(_04471_),
    .Y(_04472_));
 INVx1_ASAP7_75t_R _07981_ (.A(_01232_),
    .Y(_04473_));
 AO332x1_ASAP7_75t_R _07982_ (.A1(net362),
    .A2(net710),
    .A3(net710),
    .B1(net355),
    .B2(_02798_),
    .B3(_02798_),
    .C1(_04421_),
    .C2(_04473_),
    .Y(_04474_));
 INVx1_ASAP7_75t_R _07983_ (.A(_01233_),
    .Y(_04475_));
 AO221x1_ASAP7_75t_R _07984_ (.A1(net711),
    .A2(net362),
    .B1(_02800_),
    .B2(net355),
    .C(_04423_),
    .Y(_04476_));
 AO21x1_ASAP7_75t_R _07985_ (.A1(_04475_),
    .A2(_04421_),
    .B(_04476_),
    .Y(_04477_));
 INVx1_ASAP7_75t_R _07986_ (.A(_01234_),
    .Y(_04478_));
 AO332x1_ASAP7_75t_R _07987_ (.A1(net362),
    .A2(net712),
    .A3(net712),
    .B1(net355),
    .B2(_02802_),
    .B3(_02802_),
    .C1(_04421_),
    .C2(_04478_),
    .Y(_04479_));
 INVx1_ASAP7_75t_R _07988_ (.A(_01235_),
    .Y(_04480_));
 AO332x1_ASAP7_75t_R _07989_ (.A1(net362),
    .A2(net713),
    .A3(net713),
    .B1(net355),
    .B2(_02804_),
    .B3(_02804_),
    .C1(_04421_),
    .C2(_04480_),
    .Y(_04481_));
 INVx1_ASAP7_75t_R _07990_ (.A(_01236_),
    .Y(_04482_));
 AO332x1_ASAP7_75t_R _07991_ (.A1(net362),
    .A2(net714),
    .A3(net714),
    .B1(net355),
    .B2(_02806_),
    .B3(_02806_),
    .C1(_04421_),
    .C2(_04482_),
    .Y(_04483_));
 INVx1_ASAP7_75t_R _07992_ (.A(_01237_),
    .Y(_04484_));
 AO332x1_ASAP7_75t_R _07993_ (.A1(net362),
    .A2(net715),
    .A3(net715),
    .B1(net355),
    .B2(_02808_),
    .B3(_02808_),
    .C1(_04421_),
    .C2(_04484_),
    .Y(_04485_));
 INVx1_ASAP7_75t_R _07994_ (.A(_01238_),
    .Y(_04486_));
 AO221x1_ASAP7_75t_R _07995_ (.A1(_02810_),
    .A2(_04433_),
    .B1(net716),
    .B2(net362),
    .C(_04423_),
    .Y(_04487_));
 AO21x1_ASAP7_75t_R _07996_ (.A1(_04486_),
    .A2(_04421_),
    .B(_04487_),
    .Y(_04488_));
 INVx1_ASAP7_75t_R _07997_ (.A(_01239_),
    .Y(_04489_));
 AO221x1_ASAP7_75t_R _07998_ (.A1(_02812_),
    .A2(_04433_),
    .B1(net718),
    .B2(net362),
    .C(_04423_),
    .Y(_04490_));
 AO21x1_ASAP7_75t_R _07999_ (.A1(_04489_),
    .A2(_04421_),
    .B(_04490_),
    .Y(_04491_));
 INVx1_ASAP7_75t_R _08000_ (.A(_01240_),
    .Y(_04492_));
 AO332x1_ASAP7_75t_R _08001_ (.A1(net362),
    .A2(net719),
    .A3(net719),
    .B1(_04433_),
    .B2(_02814_),
    .B3(_02814_),
    .C1(_04421_),
    .C2(_04492_),
    .Y(_04493_));
 INVx1_ASAP7_75t_R _08002_ (.A(_01241_),
    .Y(_04494_));
 AO221x1_ASAP7_75t_R _08003_ (.A1(_02816_),
    .A2(_04433_),
    .B1(net720),
    .B2(net362),
    .C(_04423_),
    .Y(_04495_));
 AO21x1_ASAP7_75t_R _08004_ (.A1(_04494_),
    .A2(_04421_),
    .B(_04495_),
    .Y(_04496_));
 INVx1_ASAP7_75t_R _08005_ (.A(_01242_),
    .Y(_04497_));
 AO332x1_ASAP7_75t_R _08006_ (.A1(net362),
    .A2(net721),
    .A3(net721),
    .B1(_04433_),
    .B2(_02818_),
    .B3(_02818_),
    .C1(_04421_),
    .C2(_04497_),
    .Y(_04498_));
 INVx1_ASAP7_75t_R _08007_ (.A(_01243_),
    .Y(_04499_));
 AO32x1_ASAP7_75t_R _08008_ (.A1(net362),
    .A2(net722),
    .A3(net722),
    .B1(_04499_),
    .B2(_04421_),
    .Y(_04500_));
 INVx1_ASAP7_75t_R _08009_ (.A(_01244_),
    .Y(_04501_));
 AO221x1_ASAP7_75t_R _08010_ (.A1(net723),
    .A2(net362),
    .B1(_04501_),
    .B2(_04421_),
    .C(_04423_),
    .Y(_04502_));
 INVx1_ASAP7_75t_R _08011_ (.A(_01245_),
    .Y(_04503_));
 AO32x1_ASAP7_75t_R _08012_ (.A1(net362),
    .A2(net724),
    .A3(net724),
    .B1(_04503_),
    .B2(_04421_),
    .Y(_04504_));
 INVx1_ASAP7_75t_R _08013_ (.A(_01246_),
    .Y(_04505_));
 AO32x1_ASAP7_75t_R _08014_ (.A1(net362),
    .A2(net725),
    .A3(net725),
    .B1(_04505_),
    .B2(_04421_),
    .Y(_04506_));
 INVx1_ASAP7_75t_R _08015_ (.A(_01247_),
    .Y(_04507_));
 AO221x1_ASAP7_75t_R _08016_ (.A1(net726),
    .A2(net362),
    .B1(_04507_),
    .B2(_04421_),
    .C(_04423_),
    .Y(_04508_));
 INVx1_ASAP7_75t_R _08017_ (.A(_01248_),
    .Y(_04509_));
 AO32x1_ASAP7_75t_R _08018_ (.A1(net362),
    .A2(net727),
    .A3(net727),
    .B1(_04509_),
    .B2(_04421_),
    .Y(_04510_));
 INVx1_ASAP7_75t_R _08019_ (.A(_01249_),
    .Y(_04511_));
 AO221x1_ASAP7_75t_R _08020_ (.A1(net729),
    .A2(net362),
    .B1(_04511_),
    .B2(_04421_),
    .C(_04423_),
    .Y(_04512_));
 INVx1_ASAP7_75t_R _08021_ (.A(_01250_),
    .Y(_04513_));
 AO32x1_ASAP7_75t_R _08022_ (.A1(net362),
    .A2(net730),
    .A3(net730),
    .B1(_04513_),
    .B2(_04421_),
    .Y(_04514_));
 AND2x2_ASAP7_75t_R _08023_ (.A(net267),
    .B(net731),
    .Y(_04515_));
 AND2x2_ASAP7_75t_R _08024_ (.A(net267),
    .B(net732),
    .Y(_04516_));
 AND2x2_ASAP7_75t_R _08025_ (.A(net267),
    .B(net733),
    .Y(_04517_));
 AND2x2_ASAP7_75t_R _08026_ (.A(_04416_),
    .B(net734),
    .Y(_04518_));
 AND2x2_ASAP7_75t_R _08027_ (.A(_04416_),
    .B(net735),
    .Y(_04519_));
 AND2x2_ASAP7_75t_R _08028_ (.A(_04416_),
    .B(net736),
    .Y(_04520_));
 AND2x2_ASAP7_75t_R _08029_ (.A(_04416_),
    .B(net737),
    .Y(_04521_));
 AND2x2_ASAP7_75t_R _08030_ (.A(_04416_),
    .B(net738),
    .Y(_04522_));
 AND2x2_ASAP7_75t_R _08031_ (.A(net267),
    .B(net740),
    .Y(_04523_));
 AND2x2_ASAP7_75t_R _08032_ (.A(net267),
    .B(net741),
    .Y(_04524_));
 INVx1_ASAP7_75t_R _08033_ (.A(_02745_),
    .Y(_04525_));
 AO221x1_ASAP7_75t_R _08034_ (.A1(net742),
    .A2(net746),
    .B1(net742),
    .B2(_02743_),
    .C(_04525_),
    .Y(_04526_));
 AND3x1_ASAP7_75t_R _08035_ (.A(_04526_),
    .B(_04416_),
    .C(_02747_),
    .Y(_04527_));
 INVx1_ASAP7_75t_R _08036_ (.A(_02746_),
    .Y(_04528_));
 AO21x1_ASAP7_75t_R _08037_ (.A1(net743),
    .A2(_02745_),
    .B(_04528_),
    .Y(_04529_));
 AND3x1_ASAP7_75t_R _08038_ (.A(_04529_),
    .B(_04416_),
    .C(_02747_),
    .Y(_04530_));
 AND3x1_ASAP7_75t_R _08039_ (.A(net744),
    .B(_04416_),
    .C(_02746_),
    .Y(_04531_));
 AND2x2_ASAP7_75t_R _08040_ (.A(_04416_),
    .B(net745),
    .Y(_04532_));
 AO21x1_ASAP7_75t_R _08041_ (.A1(_04416_),
    .A2(net746),
    .B(_02748_),
    .Y(_04533_));
 AND2x2_ASAP7_75t_R _08042_ (.A(_04416_),
    .B(net747),
    .Y(_04534_));
 INVx1_ASAP7_75t_R _08043_ (.A(_01208_),
    .Y(_04535_));
 AO32x1_ASAP7_75t_R _08044_ (.A1(_02757_),
    .A2(_04535_),
    .A3(_04535_),
    .B1(net706),
    .B2(_02758_),
    .Y(_04536_));
 INVx1_ASAP7_75t_R _08045_ (.A(_01209_),
    .Y(_04537_));
 AO32x1_ASAP7_75t_R _08046_ (.A1(_02757_),
    .A2(_04537_),
    .A3(_04537_),
    .B1(net717),
    .B2(_02758_),
    .Y(_04538_));
 AO32x1_ASAP7_75t_R _08047_ (.A1(_02757_),
    .A2(_04431_),
    .A3(_04431_),
    .B1(net728),
    .B2(_02758_),
    .Y(_04539_));
 AO32x1_ASAP7_75t_R _08048_ (.A1(_02757_),
    .A2(_04437_),
    .A3(_04437_),
    .B1(net739),
    .B2(_02758_),
    .Y(_04540_));
 AO32x1_ASAP7_75t_R _08049_ (.A1(_02757_),
    .A2(_04441_),
    .A3(_04441_),
    .B1(net748),
    .B2(_02758_),
    .Y(_04541_));
 AO32x1_ASAP7_75t_R _08050_ (.A1(_02757_),
    .A2(_04445_),
    .A3(_04445_),
    .B1(net749),
    .B2(_02758_),
    .Y(_04542_));
 AO32x1_ASAP7_75t_R _08051_ (.A1(_02757_),
    .A2(_04449_),
    .A3(_04449_),
    .B1(net750),
    .B2(_02758_),
    .Y(_04543_));
 AO32x1_ASAP7_75t_R _08052_ (.A1(_02757_),
    .A2(_04453_),
    .A3(_04453_),
    .B1(net751),
    .B2(_02758_),
    .Y(_04544_));
 AO32x1_ASAP7_75t_R _08053_ (.A1(_02757_),
    .A2(_04457_),
    .A3(_04457_),
    .B1(net752),
    .B2(_02758_),
    .Y(_04545_));
 AO32x1_ASAP7_75t_R _08054_ (.A1(_02757_),
    .A2(_04461_),
    .A3(_04461_),
    .B1(net753),
    .B2(_02758_),
    .Y(_04546_));
 AO32x1_ASAP7_75t_R _08055_ (.A1(_02757_),
    .A2(_04465_),
    .A3(_04465_),
    .B1(net707),
    .B2(_02758_),
    .Y(_04547_));
 AO21x2_ASAP7_75t_R _08056_ (.A1(_04420_),
    .A2(_02749_),
    .B(net265),
    .Y(_04548_));
 INVx1_ASAP7_75t_R _08057_ (.A(_04548_),
    .Y(_04549_));
 AO32x1_ASAP7_75t_R _08058_ (.A1(net364),
    .A2(net706),
    .A3(net267),
    .B1(_04418_),
    .B2(net363),
    .Y(_04550_));
 AO32x1_ASAP7_75t_R _08059_ (.A1(net364),
    .A2(net717),
    .A3(net267),
    .B1(_04426_),
    .B2(net363),
    .Y(_04551_));
 AO32x1_ASAP7_75t_R _08060_ (.A1(net364),
    .A2(net728),
    .A3(net267),
    .B1(_04430_),
    .B2(net363),
    .Y(_04552_));
 AO32x1_ASAP7_75t_R _08061_ (.A1(net364),
    .A2(net739),
    .A3(net267),
    .B1(_04436_),
    .B2(net363),
    .Y(_04553_));
 AO32x1_ASAP7_75t_R _08062_ (.A1(net364),
    .A2(net748),
    .A3(net267),
    .B1(_04440_),
    .B2(net363),
    .Y(_04554_));
 AO32x1_ASAP7_75t_R _08063_ (.A1(net364),
    .A2(net749),
    .A3(net267),
    .B1(_04444_),
    .B2(net363),
    .Y(_04555_));
 AO32x1_ASAP7_75t_R _08064_ (.A1(net364),
    .A2(net750),
    .A3(net267),
    .B1(_04448_),
    .B2(net363),
    .Y(_04556_));
 AO32x1_ASAP7_75t_R _08065_ (.A1(net364),
    .A2(net751),
    .A3(net267),
    .B1(_04452_),
    .B2(net363),
    .Y(_04557_));
 AO32x1_ASAP7_75t_R _08066_ (.A1(net364),
    .A2(net752),
    .A3(net267),
    .B1(_04456_),
    .B2(net363),
    .Y(_04558_));
 AO32x1_ASAP7_75t_R _08067_ (.A1(net364),
    .A2(net753),
    .A3(net267),
    .B1(_04460_),
    .B2(net363),
    .Y(_04559_));
 AO32x1_ASAP7_75t_R _08068_ (.A1(_04548_),
    .A2(net707),
    .A3(net267),
    .B1(_04464_),
    .B2(_04549_),
    .Y(_04560_));
 AO32x1_ASAP7_75t_R _08069_ (.A1(_04548_),
    .A2(net708),
    .A3(net267),
    .B1(_04468_),
    .B2(_04549_),
    .Y(_04561_));
 AO32x1_ASAP7_75t_R _08070_ (.A1(_04548_),
    .A2(net709),
    .A3(net267),
    .B1(_04470_),
    .B2(_04549_),
    .Y(_04562_));
 AO32x1_ASAP7_75t_R _08071_ (.A1(_04548_),
    .A2(net710),
    .A3(net267),
    .B1(_04473_),
    .B2(_04549_),
    .Y(_04563_));
 AO32x1_ASAP7_75t_R _08072_ (.A1(_04548_),
    .A2(net711),
    .A3(net267),
    .B1(_04475_),
    .B2(_04549_),
    .Y(_04564_));
 AO32x1_ASAP7_75t_R _08073_ (.A1(_04548_),
    .A2(net712),
    .A3(net267),
    .B1(_04478_),
    .B2(_04549_),
    .Y(_04565_));
 AO32x1_ASAP7_75t_R _08074_ (.A1(_04548_),
    .A2(net713),
    .A3(net267),
    .B1(_04480_),
    .B2(_04549_),
    .Y(_04566_));
 AO32x1_ASAP7_75t_R _08075_ (.A1(_04548_),
    .A2(net714),
    .A3(net267),
    .B1(_04482_),
    .B2(_04549_),
    .Y(_04567_));
 AO32x1_ASAP7_75t_R _08076_ (.A1(_04548_),
    .A2(net715),
    .A3(net267),
    .B1(_04484_),
    .B2(_04549_),
    .Y(_04568_));
 AO32x1_ASAP7_75t_R _08077_ (.A1(_04548_),
    .A2(net716),
    .A3(net267),
    .B1(_04486_),
    .B2(_04549_),
    .Y(_04569_));
 AO32x1_ASAP7_75t_R _08078_ (.A1(_04548_),
    .A2(net718),
    .A3(net267),
    .B1(_04489_),
    .B2(_04549_),
    .Y(_04570_));
 AO32x1_ASAP7_75t_R _08079_ (.A1(_04548_),
    .A2(net719),
    .A3(net267),
    .B1(_04492_),
    .B2(_04549_),
    .Y(_04571_));
 AO32x1_ASAP7_75t_R _08080_ (.A1(_04548_),
    .A2(net720),
    .A3(net267),
    .B1(_04494_),
    .B2(_04549_),
    .Y(_04572_));
 AO32x1_ASAP7_75t_R _08081_ (.A1(_04548_),
    .A2(net721),
    .A3(net267),
    .B1(_04497_),
    .B2(_04549_),
    .Y(_04573_));
 AO32x1_ASAP7_75t_R _08082_ (.A1(_04548_),
    .A2(net722),
    .A3(net267),
    .B1(_04499_),
    .B2(_04549_),
    .Y(_04574_));
 AO32x1_ASAP7_75t_R _08083_ (.A1(net364),
    .A2(net723),
    .A3(net267),
    .B1(_04501_),
    .B2(net363),
    .Y(_04575_));
 AO32x1_ASAP7_75t_R _08084_ (.A1(net364),
    .A2(net724),
    .A3(net267),
    .B1(_04503_),
    .B2(net363),
    .Y(_04576_));
 AO32x1_ASAP7_75t_R _08085_ (.A1(_04548_),
    .A2(net725),
    .A3(net267),
    .B1(_04505_),
    .B2(_04549_),
    .Y(_04577_));
 AO32x1_ASAP7_75t_R _08086_ (.A1(net364),
    .A2(net726),
    .A3(net267),
    .B1(_04507_),
    .B2(net363),
    .Y(_04578_));
 AO32x1_ASAP7_75t_R _08087_ (.A1(net364),
    .A2(net727),
    .A3(net267),
    .B1(_04509_),
    .B2(net363),
    .Y(_04579_));
 AO32x1_ASAP7_75t_R _08088_ (.A1(net364),
    .A2(net729),
    .A3(net267),
    .B1(_04511_),
    .B2(net363),
    .Y(_04580_));
 AO32x1_ASAP7_75t_R _08089_ (.A1(net364),
    .A2(net730),
    .A3(net267),
    .B1(_04513_),
    .B2(net363),
    .Y(_04581_));
 OR2x2_ASAP7_75t_R _08090_ (.A(_04389_),
    .B(_04387_),
    .Y(_04582_));
 INVx1_ASAP7_75t_R _08091_ (.A(_04582_),
    .Y(_04583_));
 INVx1_ASAP7_75t_R _08092_ (.A(_01251_),
    .Y(_04584_));
 AO32x1_ASAP7_75t_R _08093_ (.A1(_04582_),
    .A2(_04584_),
    .A3(_04584_),
    .B1(_01251_),
    .B2(_04583_),
    .Y(_04585_));
 NOR2x1_ASAP7_75t_R _08094_ (.A(net1938),
    .B(_04585_),
    .Y(_04586_));
 AND3x1_ASAP7_75t_R _08095_ (.A(net332),
    .B(_01251_),
    .C(net574),
    .Y(_04587_));
 AO21x1_ASAP7_75t_R _08096_ (.A1(_04584_),
    .A2(_04389_),
    .B(_04587_),
    .Y(_04588_));
 XOR2x2_ASAP7_75t_R _08097_ (.A(_04588_),
    .B(_01252_),
    .Y(_04589_));
 NOR2x1_ASAP7_75t_R _08098_ (.A(net1938),
    .B(_04589_),
    .Y(_04590_));
 INVx1_ASAP7_75t_R _08099_ (.A(_04390_),
    .Y(_04591_));
 AO32x1_ASAP7_75t_R _08100_ (.A1(_04387_),
    .A2(_01252_),
    .A3(_01251_),
    .B1(_04389_),
    .B2(_04591_),
    .Y(_04592_));
 XOR2x2_ASAP7_75t_R _08101_ (.A(_01253_),
    .B(_04592_),
    .Y(_04593_));
 NOR2x1_ASAP7_75t_R _08102_ (.A(net1938),
    .B(_04593_),
    .Y(_04594_));
 OR2x2_ASAP7_75t_L _08103_ (.A(net620),
    .B(_00357_),
    .Y(_04595_));
 AND2x2_ASAP7_75t_R _08104_ (.A(_00357_),
    .B(net620),
    .Y(_04596_));
 INVx1_ASAP7_75t_R _08105_ (.A(_04596_),
    .Y(_04597_));
 AND2x2_ASAP7_75t_R _08106_ (.A(_04595_),
    .B(_04597_),
    .Y(_04598_));
 XOR2x2_ASAP7_75t_R _08107_ (.A(_04598_),
    .B(_01258_),
    .Y(_04599_));
 INVx1_ASAP7_75t_R _08108_ (.A(_01262_),
    .Y(_04600_));
 AND2x2_ASAP7_75t_R _08109_ (.A(_01259_),
    .B(_01258_),
    .Y(_04601_));
 NAND2x1_ASAP7_75t_R _08110_ (.A(_01260_),
    .B(_04601_),
    .Y(_04602_));
 INVx1_ASAP7_75t_R _08111_ (.A(_01261_),
    .Y(_04603_));
 OR2x2_ASAP7_75t_R _08112_ (.A(_04602_),
    .B(_04603_),
    .Y(_04604_));
 NOR2x1_ASAP7_75t_R _08113_ (.A(_04604_),
    .B(_04600_),
    .Y(_04605_));
 AO21x1_ASAP7_75t_R _08114_ (.A1(_04600_),
    .A2(_04604_),
    .B(_04605_),
    .Y(_04606_));
 OR3x1_ASAP7_75t_R _08115_ (.A(_01258_),
    .B(_01259_),
    .C(_01260_),
    .Y(_04607_));
 NOR2x1_ASAP7_75t_R _08116_ (.A(_04607_),
    .B(_01261_),
    .Y(_04608_));
 INVx1_ASAP7_75t_R _08117_ (.A(_04595_),
    .Y(_04609_));
 AND2x2_ASAP7_75t_R _08118_ (.A(_04608_),
    .B(_04600_),
    .Y(_04610_));
 INVx1_ASAP7_75t_R _08119_ (.A(_04610_),
    .Y(_04611_));
 OA211x2_ASAP7_75t_R _08120_ (.A1(_04608_),
    .A2(_04600_),
    .B(_04609_),
    .C(_04611_),
    .Y(_04612_));
 AO221x1_ASAP7_75t_R _08121_ (.A1(_04596_),
    .A2(_04606_),
    .B1(_04600_),
    .B2(_04598_),
    .C(_04612_),
    .Y(_04613_));
 NOR2x1_ASAP7_75t_R _08122_ (.A(_04599_),
    .B(_04613_),
    .Y(_04614_));
 INVx1_ASAP7_75t_R _08123_ (.A(_01253_),
    .Y(_04615_));
 AO32x1_ASAP7_75t_R _08124_ (.A1(_04615_),
    .A2(_04591_),
    .A3(_04389_),
    .B1(_04396_),
    .B2(_04387_),
    .Y(_04616_));
 OAI21x1_ASAP7_75t_R _08125_ (.A1(_04413_),
    .A2(_02750_),
    .B(net267),
    .Y(_04617_));
 XOR2x2_ASAP7_75t_R _08126_ (.A(_01254_),
    .B(_04616_),
    .Y(_04618_));
 NOR2x1_ASAP7_75t_R _08127_ (.A(net1938),
    .B(_04618_),
    .Y(_04619_));
 AO221x1_ASAP7_75t_R _08128_ (.A1(_04398_),
    .A2(_01255_),
    .B1(_04398_),
    .B2(_04397_),
    .C(_04388_),
    .Y(_04620_));
 NAND2x1_ASAP7_75t_R _08129_ (.A(_04392_),
    .B(_04389_),
    .Y(_04621_));
 AO21x1_ASAP7_75t_R _08130_ (.A1(_01255_),
    .A2(_04391_),
    .B(_04621_),
    .Y(_04622_));
 OA211x2_ASAP7_75t_R _08131_ (.A1(_04582_),
    .A2(_01255_),
    .B(_04620_),
    .C(_04622_),
    .Y(_04623_));
 NOR2x1_ASAP7_75t_R _08132_ (.A(net1938),
    .B(_04623_),
    .Y(_04624_));
 NAND2x1_ASAP7_75t_R _08133_ (.A(_01256_),
    .B(_04392_),
    .Y(_04625_));
 AO32x1_ASAP7_75t_R _08134_ (.A1(_04387_),
    .A2(_04398_),
    .A3(_04395_),
    .B1(_04387_),
    .B2(_04399_),
    .Y(_04626_));
 AO331x1_ASAP7_75t_R _08135_ (.A1(_04583_),
    .A2(_04395_),
    .A3(_04395_),
    .B1(_04393_),
    .B2(_04625_),
    .B3(_04389_),
    .C(_04626_),
    .Y(_04627_));
 AND2x2_ASAP7_75t_R _08136_ (.A(net444),
    .B(_04627_),
    .Y(_04628_));
 INVx1_ASAP7_75t_R _08137_ (.A(_01845_),
    .Y(_04629_));
 AND2x2_ASAP7_75t_R _08138_ (.A(_01843_),
    .B(_04629_),
    .Y(_04630_));
 INVx1_ASAP7_75t_R _08139_ (.A(_01269_),
    .Y(_04631_));
 INVx1_ASAP7_75t_R _08140_ (.A(_01268_),
    .Y(_04632_));
 OR3x1_ASAP7_75t_R _08141_ (.A(_01265_),
    .B(_01267_),
    .C(_01266_),
    .Y(_04633_));
 INVx1_ASAP7_75t_R _08142_ (.A(_04633_),
    .Y(_04634_));
 AO21x1_ASAP7_75t_R _08143_ (.A1(_04632_),
    .A2(_04634_),
    .B(_04631_),
    .Y(_04635_));
 OR3x1_ASAP7_75t_R _08144_ (.A(_04633_),
    .B(_01268_),
    .C(_01269_),
    .Y(_04636_));
 AND3x1_ASAP7_75t_R _08145_ (.A(_01265_),
    .B(_01267_),
    .C(_01266_),
    .Y(_04637_));
 INVx1_ASAP7_75t_R _08146_ (.A(_04637_),
    .Y(_04638_));
 AND3x1_ASAP7_75t_R _08147_ (.A(_04637_),
    .B(_01269_),
    .C(_01268_),
    .Y(_04639_));
 AO221x1_ASAP7_75t_R _08148_ (.A1(_04631_),
    .A2(_04638_),
    .B1(_04631_),
    .B2(_04632_),
    .C(_04639_),
    .Y(_04640_));
 AO332x1_ASAP7_75t_R _08149_ (.A1(_04630_),
    .A2(_04631_),
    .A3(_04631_),
    .B1(_01844_),
    .B2(_04635_),
    .B3(_04636_),
    .C1(_04640_),
    .C2(_01845_),
    .Y(_04641_));
 INVx1_ASAP7_75t_R _08150_ (.A(_04641_),
    .Y(_04642_));
 XNOR2x2_ASAP7_75t_R _08151_ (.A(_01265_),
    .B(_04630_),
    .Y(_04643_));
 INVx1_ASAP7_75t_R _08152_ (.A(_04630_),
    .Y(_04644_));
 AO221x1_ASAP7_75t_R _08153_ (.A1(_01268_),
    .A2(_04638_),
    .B1(_04632_),
    .B2(_04637_),
    .C(_04629_),
    .Y(_04645_));
 OA331x1_ASAP7_75t_R _08154_ (.A1(_01843_),
    .A2(_04634_),
    .A3(_01268_),
    .B1(_01843_),
    .B2(_04633_),
    .B3(_04632_),
    .C1(_04645_),
    .Y(_04646_));
 OA21x2_ASAP7_75t_R _08155_ (.A1(_04644_),
    .A2(_01268_),
    .B(_04646_),
    .Y(_04647_));
 XOR2x2_ASAP7_75t_R _08156_ (.A(_01266_),
    .B(_01846_),
    .Y(_04648_));
 OR3x1_ASAP7_75t_R _08157_ (.A(_01843_),
    .B(_01265_),
    .C(_01266_),
    .Y(_04649_));
 INVx1_ASAP7_75t_R _08158_ (.A(_04649_),
    .Y(_04650_));
 AO32x1_ASAP7_75t_R _08159_ (.A1(_01845_),
    .A2(_01265_),
    .A3(_01266_),
    .B1(_04650_),
    .B2(_04650_),
    .Y(_04651_));
 XOR2x2_ASAP7_75t_R _08160_ (.A(_01267_),
    .B(_04651_),
    .Y(_04652_));
 AND5x1_ASAP7_75t_R _08161_ (.A(_04642_),
    .B(_04643_),
    .C(_04647_),
    .D(_04648_),
    .E(_04652_),
    .Y(_04653_));
 INVx1_ASAP7_75t_R _08162_ (.A(_04653_),
    .Y(_04654_));
 AND2x2_ASAP7_75t_R _08163_ (.A(_04401_),
    .B(net444),
    .Y(_04655_));
 AND2x2_ASAP7_75t_R _08164_ (.A(net386),
    .B(_04599_),
    .Y(_04656_));
 NOR2x1_ASAP7_75t_R _08165_ (.A(_01258_),
    .B(_04595_),
    .Y(_04657_));
 AO21x1_ASAP7_75t_R _08166_ (.A1(_01258_),
    .A2(_04596_),
    .B(_04657_),
    .Y(_04658_));
 XOR2x2_ASAP7_75t_R _08167_ (.A(_04658_),
    .B(_01259_),
    .Y(_04659_));
 NOR2x1_ASAP7_75t_R _08168_ (.A(net389),
    .B(_04659_),
    .Y(_04660_));
 INVx1_ASAP7_75t_R _08169_ (.A(_01259_),
    .Y(_04661_));
 AO32x1_ASAP7_75t_R _08170_ (.A1(_04661_),
    .A2(_04657_),
    .A3(_04657_),
    .B1(_04596_),
    .B2(_04601_),
    .Y(_04662_));
 XOR2x2_ASAP7_75t_R _08171_ (.A(_01260_),
    .B(_04662_),
    .Y(_04663_));
 NOR2x1_ASAP7_75t_R _08172_ (.A(net389),
    .B(_04663_),
    .Y(_04664_));
 OA22x2_ASAP7_75t_R _08173_ (.A1(_04595_),
    .A2(_04607_),
    .B1(_04597_),
    .B2(_04602_),
    .Y(_04665_));
 XOR2x2_ASAP7_75t_R _08174_ (.A(_04603_),
    .B(_04665_),
    .Y(_04666_));
 NOR2x1_ASAP7_75t_R _08175_ (.A(net389),
    .B(_04666_),
    .Y(_04667_));
 AND2x2_ASAP7_75t_R _08176_ (.A(net386),
    .B(_04613_),
    .Y(_04668_));
 AND2x2_ASAP7_75t_R _08177_ (.A(net1890),
    .B(_04605_),
    .Y(_04669_));
 AO32x1_ASAP7_75t_R _08178_ (.A1(_04610_),
    .A2(_04609_),
    .A3(_04609_),
    .B1(_04596_),
    .B2(_04605_),
    .Y(_04670_));
 XOR2x2_ASAP7_75t_R _08179_ (.A(net1890),
    .B(_04670_),
    .Y(_04671_));
 NOR2x1_ASAP7_75t_R _08180_ (.A(net389),
    .B(_04671_),
    .Y(_04672_));
 INVx1_ASAP7_75t_R _08181_ (.A(_04598_),
    .Y(_04673_));
 OR2x2_ASAP7_75t_R _08182_ (.A(_04611_),
    .B(net1890),
    .Y(_04674_));
 XNOR2x2_ASAP7_75t_R _08183_ (.A(_01264_),
    .B(_04674_),
    .Y(_04675_));
 XOR2x2_ASAP7_75t_R _08184_ (.A(_04669_),
    .B(_01264_),
    .Y(_04676_));
 OA332x1_ASAP7_75t_R _08185_ (.A1(_04673_),
    .A2(_01264_),
    .A3(_01264_),
    .B1(_04675_),
    .B2(_04595_),
    .B3(_04595_),
    .C1(_04676_),
    .C2(_04597_),
    .Y(_04677_));
 NOR2x1_ASAP7_75t_R _08186_ (.A(net389),
    .B(_04677_),
    .Y(_04678_));
 OR3x1_ASAP7_75t_R _08187_ (.A(_04659_),
    .B(_04666_),
    .C(_04671_),
    .Y(_04679_));
 NOR2x1_ASAP7_75t_R _08188_ (.A(net393),
    .B(_04643_),
    .Y(_04680_));
 NOR2x1_ASAP7_75t_R _08189_ (.A(net393),
    .B(_04648_),
    .Y(_04681_));
 NOR2x1_ASAP7_75t_R _08190_ (.A(net393),
    .B(_04652_),
    .Y(_04682_));
 OA22x2_ASAP7_75t_R _08191_ (.A1(_01267_),
    .A2(_04649_),
    .B1(_04629_),
    .B2(_04638_),
    .Y(_04683_));
 INVx1_ASAP7_75t_R _08192_ (.A(_04683_),
    .Y(_04684_));
 AO33x2_ASAP7_75t_R _08193_ (.A1(net462),
    .A2(_04684_),
    .A3(_01268_),
    .B1(net462),
    .B2(_04683_),
    .B3(_04632_),
    .Y(_04685_));
 AND2x2_ASAP7_75t_R _08194_ (.A(net462),
    .B(_04641_),
    .Y(_04686_));
 NAND2x1_ASAP7_75t_R _08195_ (.A(_04639_),
    .B(_01270_),
    .Y(_04687_));
 INVx1_ASAP7_75t_R _08196_ (.A(_04636_),
    .Y(_04688_));
 AO32x1_ASAP7_75t_R _08197_ (.A1(_04629_),
    .A2(_01844_),
    .A3(_04688_),
    .B1(_01845_),
    .B2(_04639_),
    .Y(_04689_));
 XNOR2x2_ASAP7_75t_R _08198_ (.A(_01270_),
    .B(_04689_),
    .Y(_04690_));
 AND2x2_ASAP7_75t_R _08199_ (.A(_04690_),
    .B(net462),
    .Y(_04691_));
 OA33x2_ASAP7_75t_R _08200_ (.A1(_04629_),
    .A2(_04687_),
    .A3(_04687_),
    .B1(_01843_),
    .B2(_04636_),
    .B3(_01270_),
    .Y(_04692_));
 NAND2x1_ASAP7_75t_R _08201_ (.A(_04692_),
    .B(_01271_),
    .Y(_04693_));
 OA211x2_ASAP7_75t_R _08202_ (.A1(_04692_),
    .A2(_01271_),
    .B(net469),
    .C(_04693_),
    .Y(_04694_));
 OR2x2_ASAP7_75t_R _08203_ (.A(net594),
    .B(_00358_),
    .Y(_04695_));
 AND2x2_ASAP7_75t_L _08204_ (.A(_00358_),
    .B(net594),
    .Y(_04696_));
 INVx1_ASAP7_75t_L _08205_ (.A(_04696_),
    .Y(_04697_));
 AND2x2_ASAP7_75t_R _08206_ (.A(_04695_),
    .B(_04697_),
    .Y(_04698_));
 INVx1_ASAP7_75t_L _08207_ (.A(_04698_),
    .Y(_04699_));
 XOR2x2_ASAP7_75t_R _08208_ (.A(_01272_),
    .B(_04699_),
    .Y(_04700_));
 NOR2x1_ASAP7_75t_R _08209_ (.A(net387),
    .B(_04700_),
    .Y(_04701_));
 INVx1_ASAP7_75t_R _08210_ (.A(_04695_),
    .Y(_04702_));
 NOR2x1_ASAP7_75t_R _08211_ (.A(_04695_),
    .B(_01272_),
    .Y(_04703_));
 AO21x1_ASAP7_75t_R _08212_ (.A1(_01272_),
    .A2(_04696_),
    .B(_04703_),
    .Y(_04704_));
 XOR2x2_ASAP7_75t_R _08213_ (.A(_01273_),
    .B(_04704_),
    .Y(_04705_));
 NOR2x1_ASAP7_75t_R _08214_ (.A(net387),
    .B(_04705_),
    .Y(_04706_));
 INVx1_ASAP7_75t_R _08215_ (.A(_01273_),
    .Y(_04707_));
 AND2x2_ASAP7_75t_R _08216_ (.A(_04703_),
    .B(_04707_),
    .Y(_04708_));
 AND2x2_ASAP7_75t_R _08217_ (.A(_01273_),
    .B(_01272_),
    .Y(_04709_));
 AND2x2_ASAP7_75t_R _08218_ (.A(_01274_),
    .B(_04709_),
    .Y(_04710_));
 INVx1_ASAP7_75t_R _08219_ (.A(_04710_),
    .Y(_04711_));
 OR3x1_ASAP7_75t_R _08220_ (.A(_01274_),
    .B(_01273_),
    .C(_01272_),
    .Y(_04712_));
 INVx1_ASAP7_75t_R _08221_ (.A(_04712_),
    .Y(_04713_));
 AO221x1_ASAP7_75t_R _08222_ (.A1(_01274_),
    .A2(_01273_),
    .B1(_01274_),
    .B2(_01272_),
    .C(_04713_),
    .Y(_04714_));
 OA332x1_ASAP7_75t_R _08223_ (.A1(_04697_),
    .A2(_04711_),
    .A3(_04711_),
    .B1(_04697_),
    .B2(_04709_),
    .B3(_01274_),
    .C1(_04695_),
    .C2(_04714_),
    .Y(_04715_));
 AO332x1_ASAP7_75t_R _08224_ (.A1(_04715_),
    .A2(_01274_),
    .A3(_01274_),
    .B1(_04715_),
    .B2(_04709_),
    .B3(_04696_),
    .C1(_04715_),
    .C2(_04708_),
    .Y(_04716_));
 NOR2x1_ASAP7_75t_R _08225_ (.A(net387),
    .B(_04716_),
    .Y(_04717_));
 AO32x1_ASAP7_75t_R _08226_ (.A1(_04708_),
    .A2(_04713_),
    .A3(_04713_),
    .B1(_04696_),
    .B2(_04710_),
    .Y(_04718_));
 INVx1_ASAP7_75t_R _08227_ (.A(_04718_),
    .Y(_04719_));
 INVx1_ASAP7_75t_R _08228_ (.A(_01275_),
    .Y(_04720_));
 AO33x2_ASAP7_75t_R _08229_ (.A1(net552),
    .A2(_04718_),
    .A3(_01275_),
    .B1(net552),
    .B2(_04719_),
    .B3(_04720_),
    .Y(_04721_));
 INVx1_ASAP7_75t_R _08230_ (.A(_01276_),
    .Y(_04722_));
 AO21x1_ASAP7_75t_R _08231_ (.A1(_04720_),
    .A2(_04713_),
    .B(_04722_),
    .Y(_04723_));
 OR3x1_ASAP7_75t_R _08232_ (.A(_04712_),
    .B(_01275_),
    .C(_01276_),
    .Y(_04724_));
 AND3x1_ASAP7_75t_R _08233_ (.A(_04710_),
    .B(_01276_),
    .C(_01275_),
    .Y(_04725_));
 AO221x1_ASAP7_75t_R _08234_ (.A1(_04722_),
    .A2(_04711_),
    .B1(_04722_),
    .B2(_04720_),
    .C(_04725_),
    .Y(_04726_));
 AO332x1_ASAP7_75t_R _08235_ (.A1(_04698_),
    .A2(_04722_),
    .A3(_04722_),
    .B1(_04702_),
    .B2(_04723_),
    .B3(_04724_),
    .C1(_04726_),
    .C2(_04696_),
    .Y(_04727_));
 AND2x2_ASAP7_75t_R _08236_ (.A(net552),
    .B(_04727_),
    .Y(_04728_));
 NAND2x1_ASAP7_75t_R _08237_ (.A(net1891),
    .B(_04725_),
    .Y(_04729_));
 OA21x2_ASAP7_75t_R _08238_ (.A1(_04725_),
    .A2(net1891),
    .B(_04729_),
    .Y(_04730_));
 NOR2x1_ASAP7_75t_R _08239_ (.A(_04724_),
    .B(net1891),
    .Y(_04731_));
 AND2x2_ASAP7_75t_R _08240_ (.A(net1891),
    .B(_04724_),
    .Y(_04732_));
 OA332x1_ASAP7_75t_R _08241_ (.A1(_04730_),
    .A2(_04697_),
    .A3(_04697_),
    .B1(_04731_),
    .B2(_04732_),
    .B3(_04695_),
    .C1(_04699_),
    .C2(net1891),
    .Y(_04733_));
 NOR2x1_ASAP7_75t_R _08242_ (.A(net387),
    .B(_04733_),
    .Y(_04734_));
 XOR2x2_ASAP7_75t_R _08243_ (.A(_01278_),
    .B(_04731_),
    .Y(_04735_));
 XNOR2x2_ASAP7_75t_R _08244_ (.A(_04729_),
    .B(_01278_),
    .Y(_04736_));
 OA332x1_ASAP7_75t_R _08245_ (.A1(_04699_),
    .A2(_01278_),
    .A3(_01278_),
    .B1(_04735_),
    .B2(_04695_),
    .B3(_04695_),
    .C1(_04736_),
    .C2(_04697_),
    .Y(_04737_));
 NOR2x1_ASAP7_75t_R _08246_ (.A(net387),
    .B(_04737_),
    .Y(_04738_));
 OR3x1_ASAP7_75t_R _08247_ (.A(_01290_),
    .B(_01291_),
    .C(_01305_),
    .Y(_04739_));
 INVx1_ASAP7_75t_R _08248_ (.A(_04739_),
    .Y(_04740_));
 AND2x2_ASAP7_75t_R _08249_ (.A(_01279_),
    .B(_01280_),
    .Y(_04741_));
 AND2x2_ASAP7_75t_R _08250_ (.A(_01281_),
    .B(_04741_),
    .Y(_04742_));
 INVx1_ASAP7_75t_R _08251_ (.A(_01304_),
    .Y(_04743_));
 AND2x2_ASAP7_75t_R _08252_ (.A(_01291_),
    .B(_04743_),
    .Y(_04744_));
 INVx1_ASAP7_75t_R _08253_ (.A(_01290_),
    .Y(_04745_));
 AO32x1_ASAP7_75t_R _08254_ (.A1(_04742_),
    .A2(_01304_),
    .A3(_01282_),
    .B1(_04745_),
    .B2(_04745_),
    .Y(_04746_));
 AND3x1_ASAP7_75t_R _08255_ (.A(_04746_),
    .B(net267),
    .C(_02760_),
    .Y(_04747_));
 INVx1_ASAP7_75t_R _08256_ (.A(_04747_),
    .Y(_04748_));
 NOR2x1_ASAP7_75t_R _08257_ (.A(_04748_),
    .B(_04744_),
    .Y(_04749_));
 AO32x1_ASAP7_75t_R _08258_ (.A1(_04749_),
    .A2(_04742_),
    .A3(_01282_),
    .B1(_04740_),
    .B2(_04747_),
    .Y(_04750_));
 INVx1_ASAP7_75t_R _08259_ (.A(_04750_),
    .Y(_04751_));
 INVx1_ASAP7_75t_R _08260_ (.A(_01279_),
    .Y(_04752_));
 AO32x1_ASAP7_75t_R _08261_ (.A1(_04751_),
    .A2(_04749_),
    .A3(_01279_),
    .B1(_04752_),
    .B2(_04750_),
    .Y(_04753_));
 INVx1_ASAP7_75t_R _08262_ (.A(_01280_),
    .Y(_04754_));
 AO21x1_ASAP7_75t_R _08263_ (.A1(_04752_),
    .A2(_04754_),
    .B(_04741_),
    .Y(_04755_));
 AO32x1_ASAP7_75t_R _08264_ (.A1(_04751_),
    .A2(_04749_),
    .A3(_04755_),
    .B1(_04754_),
    .B2(_04750_),
    .Y(_04756_));
 INVx1_ASAP7_75t_R _08265_ (.A(_01281_),
    .Y(_04757_));
 INVx1_ASAP7_75t_R _08266_ (.A(_04741_),
    .Y(_04758_));
 AO21x1_ASAP7_75t_R _08267_ (.A1(_04757_),
    .A2(_04758_),
    .B(_04742_),
    .Y(_04759_));
 AO32x1_ASAP7_75t_R _08268_ (.A1(_04751_),
    .A2(_04749_),
    .A3(_04759_),
    .B1(_04757_),
    .B2(_04750_),
    .Y(_04760_));
 NOR2x1_ASAP7_75t_R _08269_ (.A(_01282_),
    .B(_04742_),
    .Y(_04761_));
 INVx1_ASAP7_75t_R _08270_ (.A(_01282_),
    .Y(_04762_));
 OA331x1_ASAP7_75t_R _08271_ (.A1(_04744_),
    .A2(_04762_),
    .A3(_04762_),
    .B1(_04744_),
    .B2(_04761_),
    .B3(_04750_),
    .C1(_04747_),
    .Y(_04763_));
 INVx4_ASAP7_75t_R _08272_ (.A(net100),
    .Y(_04764_));
 INVx1_ASAP7_75t_R _08273_ (.A(_01321_),
    .Y(_04765_));
 AO32x2_ASAP7_75t_R _08274_ (.A1(net99),
    .A2(net755),
    .A3(net755),
    .B1(net100),
    .B2(_04765_),
    .Y(_04766_));
 INVx1_ASAP7_75t_R _08275_ (.A(_01319_),
    .Y(_04767_));
 INVx1_ASAP7_75t_R _08276_ (.A(_01288_),
    .Y(_04768_));
 INVx1_ASAP7_75t_R _08277_ (.A(_01289_),
    .Y(_04769_));
 OA211x2_ASAP7_75t_R _08278_ (.A1(_02396_),
    .A2(_02038_),
    .B(_02045_),
    .C(net546),
    .Y(_04770_));
 AND2x2_ASAP7_75t_R _08279_ (.A(_01848_),
    .B(net381),
    .Y(_04771_));
 OA331x1_ASAP7_75t_R _08280_ (.A1(_02046_),
    .A2(net759),
    .A3(_02744_),
    .B1(_02046_),
    .B2(_02045_),
    .B3(_02038_),
    .C1(net546),
    .Y(_04772_));
 AND4x1_ASAP7_75t_R _08281_ (.A(_04659_),
    .B(_04666_),
    .C(_04663_),
    .D(_04614_),
    .Y(_04773_));
 AO32x1_ASAP7_75t_R _08282_ (.A1(_04773_),
    .A2(_04671_),
    .A3(_04677_),
    .B1(net389),
    .B2(net389),
    .Y(_04774_));
 INVx2_ASAP7_75t_L _08283_ (.A(_04774_),
    .Y(_04775_));
 OR4x1_ASAP7_75t_R _08284_ (.A(_04618_),
    .B(_04623_),
    .C(_04593_),
    .D(_04589_),
    .Y(_04776_));
 INVx1_ASAP7_75t_R _08285_ (.A(_04776_),
    .Y(_04777_));
 AO21x1_ASAP7_75t_R _08286_ (.A1(_04628_),
    .A2(_04777_),
    .B(_04655_),
    .Y(_04778_));
 OR3x1_ASAP7_75t_R _08287_ (.A(_04647_),
    .B(_04648_),
    .C(_04652_),
    .Y(_04779_));
 INVx1_ASAP7_75t_R _08288_ (.A(_04779_),
    .Y(_04780_));
 AO32x1_ASAP7_75t_R _08289_ (.A1(_04780_),
    .A2(_04691_),
    .A3(_04641_),
    .B1(_04694_),
    .B2(_04694_),
    .Y(_04781_));
 INVx1_ASAP7_75t_R _08290_ (.A(_04679_),
    .Y(_04782_));
 AO32x1_ASAP7_75t_R _08291_ (.A1(_04664_),
    .A2(_04782_),
    .A3(_04613_),
    .B1(_04678_),
    .B2(_04678_),
    .Y(_04783_));
 AO221x1_ASAP7_75t_R _08292_ (.A1(_01275_),
    .A2(_04711_),
    .B1(_04720_),
    .B2(_04710_),
    .C(_04697_),
    .Y(_04784_));
 OA331x1_ASAP7_75t_R _08293_ (.A1(_04695_),
    .A2(_04713_),
    .A3(_01275_),
    .B1(_04695_),
    .B2(_04712_),
    .B3(_04720_),
    .C1(_04784_),
    .Y(_04785_));
 OA21x2_ASAP7_75t_R _08294_ (.A1(_04699_),
    .A2(_01275_),
    .B(_04785_),
    .Y(_04786_));
 OA21x2_ASAP7_75t_R _08295_ (.A1(_04699_),
    .A2(_01274_),
    .B(_04715_),
    .Y(_04787_));
 OR3x1_ASAP7_75t_R _08296_ (.A(_04786_),
    .B(_04705_),
    .C(_04787_),
    .Y(_04788_));
 INVx1_ASAP7_75t_R _08297_ (.A(_04788_),
    .Y(_04789_));
 AO32x1_ASAP7_75t_R _08298_ (.A1(_04789_),
    .A2(_04734_),
    .A3(_04727_),
    .B1(_04738_),
    .B2(_04738_),
    .Y(_04790_));
 INVx1_ASAP7_75t_R _08299_ (.A(_01322_),
    .Y(_04791_));
 AND5x1_ASAP7_75t_R _08300_ (.A(net552),
    .B(_01297_),
    .C(net1892),
    .D(_01299_),
    .E(_01300_),
    .Y(_04792_));
 INVx1_ASAP7_75t_R _08301_ (.A(_04402_),
    .Y(_04793_));
 AND2x2_ASAP7_75t_R _08302_ (.A(_04792_),
    .B(_04793_),
    .Y(_04794_));
 OA21x2_ASAP7_75t_R _08303_ (.A1(_04743_),
    .A2(_04740_),
    .B(_04749_),
    .Y(_04795_));
 INVx1_ASAP7_75t_R _08304_ (.A(_01305_),
    .Y(_04796_));
 OA211x2_ASAP7_75t_R _08305_ (.A1(_04796_),
    .A2(_04748_),
    .B(net267),
    .C(_04739_),
    .Y(_04797_));
 INVx1_ASAP7_75t_R _08306_ (.A(_01323_),
    .Y(_04798_));
 AO32x1_ASAP7_75t_R _08307_ (.A1(_04764_),
    .A2(net754),
    .A3(net754),
    .B1(net100),
    .B2(_04798_),
    .Y(_04799_));
 INVx1_ASAP7_75t_R _08308_ (.A(net758),
    .Y(_04800_));
 OA211x2_ASAP7_75t_R _08309_ (.A1(_03203_),
    .A2(_02031_),
    .B(_04800_),
    .C(net608),
    .Y(_04801_));
 AND2x2_ASAP7_75t_R _08310_ (.A(net330),
    .B(net608),
    .Y(_04802_));
 OA331x1_ASAP7_75t_R _08311_ (.A1(_02030_),
    .A2(net758),
    .A3(_02032_),
    .B1(_02030_),
    .B2(_04800_),
    .B3(_02031_),
    .C1(net608),
    .Y(_04803_));
 AO221x1_ASAP7_75t_R _08312_ (.A1(_04694_),
    .A2(_04694_),
    .B1(net462),
    .B2(_04654_),
    .C(_04691_),
    .Y(_04804_));
 OA211x2_ASAP7_75t_R _08313_ (.A1(_03718_),
    .A2(_03360_),
    .B(_03366_),
    .C(net469),
    .Y(_04805_));
 AND2x2_ASAP7_75t_R _08314_ (.A(_01993_),
    .B(net1914),
    .Y(_04806_));
 INVx1_ASAP7_75t_R _08315_ (.A(_01312_),
    .Y(_04807_));
 OA331x1_ASAP7_75t_R _08316_ (.A1(_04807_),
    .A2(net760),
    .A3(_03367_),
    .B1(_04807_),
    .B2(_03366_),
    .B3(_03360_),
    .C1(net469),
    .Y(_04808_));
 INVx1_ASAP7_75t_R _08317_ (.A(_04727_),
    .Y(_04809_));
 AND5x1_ASAP7_75t_R _08318_ (.A(_04809_),
    .B(_04700_),
    .C(_04786_),
    .D(_04705_),
    .E(_04787_),
    .Y(_04810_));
 AO32x1_ASAP7_75t_L _08319_ (.A1(_04810_),
    .A2(_04733_),
    .A3(_04737_),
    .B1(net387),
    .B2(net387),
    .Y(_04811_));
 INVx1_ASAP7_75t_R _08320_ (.A(_04811_),
    .Y(_04812_));
 INVx1_ASAP7_75t_R _08321_ (.A(net2327),
    .Y(_04813_));
 OA211x2_ASAP7_75t_R _08322_ (.A1(_04229_),
    .A2(_02025_),
    .B(_04813_),
    .C(net375),
    .Y(_04814_));
 AND2x2_ASAP7_75t_R _08323_ (.A(_02008_),
    .B(net375),
    .Y(_04815_));
 OA331x1_ASAP7_75t_R _08324_ (.A1(_02024_),
    .A2(net2327),
    .A3(_02026_),
    .B1(_02024_),
    .B2(_04813_),
    .B3(_02025_),
    .C1(net375),
    .Y(_04816_));
 AND5x1_ASAP7_75t_R _08325_ (.A(_04618_),
    .B(_04585_),
    .C(_04623_),
    .D(_04593_),
    .E(_04589_),
    .Y(_04817_));
 INVx1_ASAP7_75t_R _08326_ (.A(_04817_),
    .Y(_04818_));
 AO221x1_ASAP7_75t_R _08327_ (.A1(_04655_),
    .A2(_04655_),
    .B1(net444),
    .B2(_04818_),
    .C(_04628_),
    .Y(_04819_));
 OA211x2_ASAP7_75t_R _08328_ (.A1(_04767_),
    .A2(_02627_),
    .B(_04386_),
    .C(net552),
    .Y(_04820_));
 OAI22x1_ASAP7_75t_R _08329_ (.A1(_01320_),
    .A2(_04617_),
    .B1(_02742_),
    .B2(_02757_),
    .Y(_04821_));
 INVx1_ASAP7_75t_R _08330_ (.A(_01324_),
    .Y(_04822_));
 INVx1_ASAP7_75t_R _08331_ (.A(_01325_),
    .Y(_04823_));
 TIELOx1_ASAP7_75t_L _08332_ (.L(_04824_));
 TIEHIx1_ASAP7_75t_L _08333_ (.H(_04825_));
 BUFx6f_ASAP7_75t_SL _08334_ (.A(net1887),
    .Y(net814));
 BUFx2_ASAP7_75t_SL _08335_ (.A(net1882),
    .Y(net815));
 BUFx2_ASAP7_75t_SL _08336_ (.A(net1916),
    .Y(net816));
 BUFx2_ASAP7_75t_R _08337_ (.A(net1848),
    .Y(net817));
 BUFx2_ASAP7_75t_L _08338_ (.A(_04824_),
    .Y(slice0_data[116]));
 BUFx2_ASAP7_75t_L _08339_ (.A(_04824_),
    .Y(slice0_data[117]));
 BUFx2_ASAP7_75t_L _08340_ (.A(_04824_),
    .Y(slice0_data[118]));
 BUFx2_ASAP7_75t_L _08341_ (.A(_04824_),
    .Y(slice0_data[119]));
 BUFx2_ASAP7_75t_L _08342_ (.A(_04824_),
    .Y(slice0_data[120]));
 BUFx2_ASAP7_75t_L _08343_ (.A(_04824_),
    .Y(slice0_data[121]));
 BUFx2_ASAP7_75t_L _08344_ (.A(_04824_),
    .Y(slice0_data[122]));
 BUFx2_ASAP7_75t_L _08345_ (.A(_04824_),
    .Y(slice0_data[123]));
 BUFx2_ASAP7_75t_L _08346_ (.A(_04824_),
    .Y(slice0_data[124]));
 BUFx2_ASAP7_75t_L _08347_ (.A(_04824_),
    .Y(slice0_data[125]));
 BUFx2_ASAP7_75t_L _08348_ (.A(_04824_),
    .Y(slice0_data[126]));
 BUFx2_ASAP7_75t_L _08349_ (.A(_04824_),
    .Y(slice0_data[127]));
 BUFx2_ASAP7_75t_L _08350_ (.A(_04824_),
    .Y(slice1_data[116]));
 BUFx2_ASAP7_75t_L _08351_ (.A(_04824_),
    .Y(slice1_data[117]));
 BUFx2_ASAP7_75t_L _08352_ (.A(_04824_),
    .Y(slice1_data[118]));
 BUFx2_ASAP7_75t_L _08353_ (.A(_04824_),
    .Y(slice1_data[119]));
 BUFx2_ASAP7_75t_L _08354_ (.A(_04824_),
    .Y(slice1_data[120]));
 BUFx2_ASAP7_75t_L _08355_ (.A(_04824_),
    .Y(slice1_data[121]));
 BUFx2_ASAP7_75t_L _08356_ (.A(_04824_),
    .Y(slice1_data[122]));
 BUFx2_ASAP7_75t_L _08357_ (.A(_04824_),
    .Y(slice1_data[123]));
 BUFx2_ASAP7_75t_L _08358_ (.A(_04824_),
    .Y(slice1_data[124]));
 BUFx2_ASAP7_75t_L _08359_ (.A(_04824_),
    .Y(slice1_data[125]));
 BUFx2_ASAP7_75t_L _08360_ (.A(_04824_),
    .Y(slice1_data[126]));
 BUFx2_ASAP7_75t_L _08361_ (.A(_04824_),
    .Y(slice1_data[127]));
 BUFx2_ASAP7_75t_L _08362_ (.A(_04824_),
    .Y(slice2_data[116]));
 BUFx2_ASAP7_75t_L _08363_ (.A(_04824_),
    .Y(slice2_data[117]));
 BUFx2_ASAP7_75t_L _08364_ (.A(_04824_),
    .Y(slice2_data[118]));
 BUFx2_ASAP7_75t_L _08365_ (.A(_04824_),
    .Y(slice2_data[119]));
 BUFx2_ASAP7_75t_L _08366_ (.A(_04824_),
    .Y(slice2_data[120]));
 BUFx2_ASAP7_75t_L _08367_ (.A(_04824_),
    .Y(slice2_data[121]));
 BUFx2_ASAP7_75t_L _08368_ (.A(_04824_),
    .Y(slice2_data[122]));
 BUFx2_ASAP7_75t_L _08369_ (.A(_04824_),
    .Y(slice2_data[123]));
 BUFx2_ASAP7_75t_L _08370_ (.A(_04824_),
    .Y(slice2_data[124]));
 BUFx2_ASAP7_75t_L _08371_ (.A(_04824_),
    .Y(slice2_data[125]));
 BUFx2_ASAP7_75t_L _08372_ (.A(_04824_),
    .Y(slice2_data[126]));
 BUFx2_ASAP7_75t_L _08373_ (.A(_04824_),
    .Y(slice2_data[127]));
 BUFx2_ASAP7_75t_L _08374_ (.A(_04824_),
    .Y(slice3_data[116]));
 BUFx2_ASAP7_75t_L _08375_ (.A(_04824_),
    .Y(slice3_data[117]));
 BUFx2_ASAP7_75t_L _08376_ (.A(_04824_),
    .Y(slice3_data[118]));
 BUFx2_ASAP7_75t_L _08377_ (.A(_04824_),
    .Y(slice3_data[119]));
 BUFx2_ASAP7_75t_L _08378_ (.A(_04824_),
    .Y(slice3_data[120]));
 BUFx2_ASAP7_75t_L _08379_ (.A(_04824_),
    .Y(slice3_data[121]));
 BUFx2_ASAP7_75t_L _08380_ (.A(_04824_),
    .Y(slice3_data[122]));
 BUFx2_ASAP7_75t_L _08381_ (.A(_04824_),
    .Y(slice3_data[123]));
 BUFx2_ASAP7_75t_L _08382_ (.A(_04824_),
    .Y(slice3_data[124]));
 BUFx2_ASAP7_75t_L _08383_ (.A(_04824_),
    .Y(slice3_data[125]));
 BUFx2_ASAP7_75t_L _08384_ (.A(_04824_),
    .Y(slice3_data[126]));
 BUFx2_ASAP7_75t_L _08385_ (.A(_04824_),
    .Y(slice3_data[127]));
 BUFx12f_ASAP7_75t_L clkbuf_0__01838_ (.A(_01838_),
    .Y(clknet_0__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_L clkbuf_0_ring_clk (.A(ring_clk),
    .Y(clknet_0_ring_clk));
 BUFx8_ASAP7_75t_L clkbuf_1_0_0_clk (.A(clknet_leaf_0_clk),
    .Y(clknet_1_0_0_clk));
 BUFx4_ASAP7_75t_L clkbuf_2_0_0_clk (.A(clknet_1_0_0_clk),
    .Y(clknet_2_0_0_clk));
 BUFx12f_ASAP7_75t_L clkbuf_2_0__f__01838_ (.A(clknet_0__01838_),
    .Y(clknet_2_0__f__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_2_1__f__01838_ (.A(clknet_0__01838_),
    .Y(clknet_2_1__f__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_2_2__f__01838_ (.A(clknet_0__01838_),
    .Y(clknet_2_2__f__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_2_3__f__01838_ (.A(clknet_0__01838_),
    .Y(clknet_2_3__f__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_3_0_0_clk (.A(clknet_2_0_0_clk),
    .Y(clknet_3_0_0_clk));
 BUFx8_ASAP7_75t_L clkbuf_3_1_0_clk (.A(clknet_2_0_0_clk),
    .Y(clknet_3_1_0_clk));
 BUFx12f_ASAP7_75t_L clkbuf_4_0__f_clk (.A(clknet_3_0_0_clk),
    .Y(clknet_4_0__f_clk));
 BUFx6f_ASAP7_75t_L clkbuf_4_1_0_clk (.A(clknet_3_1_0_clk),
    .Y(clknet_4_1_0_clk));
 BUFx12f_ASAP7_75t_L clkbuf_5_0__f_clk (.A(clknet_4_1_0_clk),
    .Y(clknet_5_0__f_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_0__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_0__01838_));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_0_ring_clk (.A(clknet_0_ring_clk),
    .Y(clknet_leaf_0_ring_clk));
 BUFx8_ASAP7_75t_L clkbuf_leaf_10__01838_ (.A(clknet_2_1__f__01838_),
    .Y(clknet_leaf_10__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_10_clk (.A(clknet_5_0__f_clk),
    .Y(clknet_leaf_10_clk));
 BUFx4_ASAP7_75t_L clkbuf_leaf_11__01838_ (.A(clknet_2_1__f__01838_),
    .Y(clknet_leaf_11__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_11_clk (.A(clknet_5_0__f_clk),
    .Y(clknet_leaf_11_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_12__01838_ (.A(clknet_2_1__f__01838_),
    .Y(clknet_leaf_12__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_13__01838_ (.A(clknet_2_1__f__01838_),
    .Y(clknet_leaf_13__01838_));
 BUFx8_ASAP7_75t_L clkbuf_leaf_14__01838_ (.A(clknet_2_2__f__01838_),
    .Y(clknet_leaf_14__01838_));
 BUFx8_ASAP7_75t_L clkbuf_leaf_15__01838_ (.A(clknet_2_2__f__01838_),
    .Y(clknet_leaf_15__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_16__01838_ (.A(clknet_2_2__f__01838_),
    .Y(clknet_leaf_16__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_17__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_17__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_18__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_18__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_19__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_19__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_1__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_1__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_1_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_1_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_1_ring_clk (.A(clknet_0_ring_clk),
    .Y(clknet_leaf_1_ring_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_20__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_20__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_21__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_21__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_22__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_22__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_23__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_23__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_24__01838_ (.A(clknet_2_3__f__01838_),
    .Y(clknet_leaf_24__01838_));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_2__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_2__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_2_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_2_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_2_ring_clk (.A(clknet_0_ring_clk),
    .Y(clknet_leaf_2_ring_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_3__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_3__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_3_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_3_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_3_ring_clk (.A(clknet_0_ring_clk),
    .Y(clknet_leaf_3_ring_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_4__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_4__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_4_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_4_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_4_ring_clk (.A(clknet_0_ring_clk),
    .Y(clknet_leaf_4_ring_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_5__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_5__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_5_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_5_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_5_ring_clk (.A(clknet_0_ring_clk),
    .Y(clknet_leaf_5_ring_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_6__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_6__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_6_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_6_clk));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_6_ring_clk (.A(clknet_0_ring_clk),
    .Y(clknet_leaf_6_ring_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_7__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_7__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_7_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_7_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_8__01838_ (.A(clknet_2_0__f__01838_),
    .Y(clknet_leaf_8__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_8_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_8_clk));
 BUFx12f_ASAP7_75t_L clkbuf_leaf_9__01838_ (.A(clknet_2_1__f__01838_),
    .Y(clknet_leaf_9__01838_));
 BUFx6f_ASAP7_75t_L clkbuf_leaf_9_clk (.A(clknet_4_0__f_clk),
    .Y(clknet_leaf_9_clk));
 SDFHx2_ASAP7_75t_R \core_reset_n$_DFF_P_  (.CLK(clknet_leaf_6_clk),
    .D(net1895),
    .QN(_01292_),
    .SE(net54),
    .SI(net1922));
 BUFx2_ASAP7_75t_R hold1940 (.A(_01976_),
    .Y(net1940));
 BUFx2_ASAP7_75t_R hold1941 (.A(net1940),
    .Y(net1941));
 BUFx2_ASAP7_75t_R hold1942 (.A(_01951_),
    .Y(net1942));
 BUFx2_ASAP7_75t_R hold1943 (.A(net1942),
    .Y(net1943));
 BUFx2_ASAP7_75t_R hold1944 (.A(_00316_),
    .Y(net1944));
 BUFx4_ASAP7_75t_R hold1945 (.A(net1944),
    .Y(net1945));
 BUFx2_ASAP7_75t_R hold1946 (.A(net2577),
    .Y(net1946));
 BUFx2_ASAP7_75t_R hold1947 (.A(_01950_),
    .Y(net1947));
 BUFx2_ASAP7_75t_R hold1948 (.A(net1947),
    .Y(net1948));
 BUFx2_ASAP7_75t_R hold1949 (.A(_00317_),
    .Y(net1949));
 BUFx2_ASAP7_75t_R hold1950 (.A(net1949),
    .Y(net1950));
 BUFx2_ASAP7_75t_R hold1951 (.A(net2578),
    .Y(net1951));
 BUFx2_ASAP7_75t_R hold1952 (.A(net214),
    .Y(net1952));
 BUFx2_ASAP7_75t_R hold1953 (.A(net1952),
    .Y(net1953));
 BUFx2_ASAP7_75t_R hold1954 (.A(_01962_),
    .Y(net1954));
 BUFx2_ASAP7_75t_R hold1955 (.A(_01949_),
    .Y(net1955));
 BUFx2_ASAP7_75t_R hold1956 (.A(_01954_),
    .Y(net1956));
 BUFx2_ASAP7_75t_R hold1957 (.A(net1956),
    .Y(net1957));
 BUFx2_ASAP7_75t_R hold1958 (.A(_01961_),
    .Y(net1958));
 BUFx4_ASAP7_75t_R hold1959 (.A(_00318_),
    .Y(net1959));
 BUFx2_ASAP7_75t_R hold1960 (.A(net1959),
    .Y(net1960));
 BUFx4_ASAP7_75t_R hold1961 (.A(_00333_),
    .Y(net1961));
 BUFx2_ASAP7_75t_R hold1962 (.A(net2477),
    .Y(net1962));
 BUFx4_ASAP7_75t_R hold1963 (.A(_00325_),
    .Y(net1963));
 BUFx4_ASAP7_75t_R hold1964 (.A(net1963),
    .Y(net1964));
 BUFx2_ASAP7_75t_R hold1965 (.A(_01942_),
    .Y(net1965));
 BUFx2_ASAP7_75t_R hold1966 (.A(_01958_),
    .Y(net1966));
 BUFx2_ASAP7_75t_R hold1967 (.A(_01952_),
    .Y(net1967));
 BUFx4_ASAP7_75t_R hold1968 (.A(_00324_),
    .Y(net1968));
 BUFx4_ASAP7_75t_R hold1969 (.A(net2480),
    .Y(net1969));
 BUFx2_ASAP7_75t_R hold1970 (.A(_01956_),
    .Y(net1970));
 BUFx4_ASAP7_75t_R hold1971 (.A(_00350_),
    .Y(net1971));
 BUFx2_ASAP7_75t_R hold1972 (.A(net2575),
    .Y(net1972));
 BUFx2_ASAP7_75t_R hold1973 (.A(net239),
    .Y(net1973));
 BUFx2_ASAP7_75t_R hold1974 (.A(net238),
    .Y(net1974));
 BUFx4_ASAP7_75t_R hold1975 (.A(_00346_),
    .Y(net1975));
 BUFx2_ASAP7_75t_R hold1976 (.A(net2476),
    .Y(net1976));
 BUFx2_ASAP7_75t_R hold1977 (.A(net232),
    .Y(net1977));
 BUFx4_ASAP7_75t_R hold1978 (.A(_00319_),
    .Y(net1978));
 BUFx2_ASAP7_75t_R hold1979 (.A(net2482),
    .Y(net1979));
 BUFx4_ASAP7_75t_R hold1980 (.A(_00341_),
    .Y(net1980));
 BUFx2_ASAP7_75t_R hold1981 (.A(net1980),
    .Y(net1981));
 BUFx2_ASAP7_75t_R hold1982 (.A(_01866_),
    .Y(net1982));
 BUFx2_ASAP7_75t_R hold1983 (.A(net1982),
    .Y(net1983));
 BUFx2_ASAP7_75t_R hold1984 (.A(net228),
    .Y(net1984));
 BUFx2_ASAP7_75t_R hold1985 (.A(net234),
    .Y(net1985));
 BUFx2_ASAP7_75t_R hold1986 (.A(_01990_),
    .Y(net1986));
 BUFx4_ASAP7_75t_R hold1987 (.A(net262),
    .Y(net1987));
 BUFx4_ASAP7_75t_R hold1988 (.A(_00337_),
    .Y(net1988));
 BUFx2_ASAP7_75t_R hold1989 (.A(net1988),
    .Y(net1989));
 BUFx4_ASAP7_75t_R hold1990 (.A(_02001_),
    .Y(net1990));
 BUFx4_ASAP7_75t_R hold1991 (.A(_00347_),
    .Y(net1991));
 BUFx4_ASAP7_75t_R hold1992 (.A(net2481),
    .Y(net1992));
 BUFx4_ASAP7_75t_R hold1993 (.A(_00348_),
    .Y(net1993));
 BUFx2_ASAP7_75t_R hold1994 (.A(net2484),
    .Y(net1994));
 BUFx2_ASAP7_75t_R hold1995 (.A(_01965_),
    .Y(net1995));
 BUFx2_ASAP7_75t_R hold1996 (.A(_01885_),
    .Y(net1996));
 BUFx2_ASAP7_75t_R hold1997 (.A(net1996),
    .Y(net1997));
 BUFx2_ASAP7_75t_R hold1998 (.A(_01873_),
    .Y(net1998));
 BUFx2_ASAP7_75t_R hold1999 (.A(net1998),
    .Y(net1999));
 BUFx2_ASAP7_75t_R hold2000 (.A(net242),
    .Y(net2000));
 BUFx2_ASAP7_75t_R hold2001 (.A(_01893_),
    .Y(net2001));
 BUFx2_ASAP7_75t_R hold2002 (.A(net2001),
    .Y(net2002));
 BUFx2_ASAP7_75t_R hold2003 (.A(_01869_),
    .Y(net2003));
 BUFx2_ASAP7_75t_R hold2004 (.A(net2003),
    .Y(net2004));
 BUFx2_ASAP7_75t_R hold2005 (.A(_01870_),
    .Y(net2005));
 BUFx2_ASAP7_75t_R hold2006 (.A(net2005),
    .Y(net2006));
 BUFx2_ASAP7_75t_R hold2007 (.A(_01884_),
    .Y(net2007));
 BUFx2_ASAP7_75t_R hold2008 (.A(net2007),
    .Y(net2008));
 BUFx4_ASAP7_75t_R hold2009 (.A(_00266_),
    .Y(net2009));
 BUFx2_ASAP7_75t_R hold2010 (.A(net243),
    .Y(net2010));
 BUFx4_ASAP7_75t_R hold2011 (.A(_00265_),
    .Y(net2011));
 BUFx2_ASAP7_75t_R hold2012 (.A(_01971_),
    .Y(net2012));
 BUFx2_ASAP7_75t_R hold2013 (.A(net237),
    .Y(net2013));
 BUFx2_ASAP7_75t_R hold2014 (.A(_01964_),
    .Y(net2014));
 BUFx2_ASAP7_75t_R hold2015 (.A(net247),
    .Y(net2015));
 BUFx4_ASAP7_75t_R hold2016 (.A(_00264_),
    .Y(net2016));
 BUFx4_ASAP7_75t_R hold2017 (.A(_00270_),
    .Y(net2017));
 BUFx2_ASAP7_75t_R hold2018 (.A(_01960_),
    .Y(net2018));
 BUFx4_ASAP7_75t_R hold2019 (.A(_00357_),
    .Y(net2019));
 BUFx2_ASAP7_75t_R hold2020 (.A(_01967_),
    .Y(net2020));
 BUFx2_ASAP7_75t_R hold2021 (.A(net251),
    .Y(net2021));
 BUFx2_ASAP7_75t_R hold2022 (.A(net212),
    .Y(net2022));
 BUFx2_ASAP7_75t_R hold2023 (.A(_01867_),
    .Y(net2023));
 BUFx2_ASAP7_75t_R hold2024 (.A(_01862_),
    .Y(net2024));
 BUFx2_ASAP7_75t_R hold2025 (.A(_01863_),
    .Y(net2025));
 BUFx2_ASAP7_75t_R hold2026 (.A(_01865_),
    .Y(net2026));
 BUFx4_ASAP7_75t_R hold2027 (.A(net1877),
    .Y(net2027));
 BUFx2_ASAP7_75t_R hold2028 (.A(_01864_),
    .Y(net2028));
 BUFx2_ASAP7_75t_R hold2029 (.A(_01861_),
    .Y(net2029));
 BUFx2_ASAP7_75t_R hold2030 (.A(_02004_),
    .Y(net2030));
 BUFx2_ASAP7_75t_R hold2031 (.A(_01888_),
    .Y(net2031));
 BUFx2_ASAP7_75t_R hold2032 (.A(_01945_),
    .Y(net2032));
 BUFx2_ASAP7_75t_R hold2033 (.A(net2032),
    .Y(net2033));
 BUFx2_ASAP7_75t_R hold2034 (.A(net2033),
    .Y(net2034));
 BUFx4_ASAP7_75t_R hold2035 (.A(_00315_),
    .Y(net2035));
 BUFx4_ASAP7_75t_R hold2036 (.A(net2035),
    .Y(net2036));
 BUFx2_ASAP7_75t_R hold2037 (.A(net2036),
    .Y(net2037));
 BUFx2_ASAP7_75t_R hold2038 (.A(_00908_),
    .Y(net2038));
 BUFx4_ASAP7_75t_R hold2039 (.A(net2038),
    .Y(net2039));
 BUFx4_ASAP7_75t_R hold2040 (.A(net2039),
    .Y(net2040));
 BUFx4_ASAP7_75t_R hold2041 (.A(_00314_),
    .Y(net2041));
 BUFx4_ASAP7_75t_R hold2042 (.A(net2041),
    .Y(net2042));
 BUFx4_ASAP7_75t_R hold2043 (.A(_00353_),
    .Y(net2043));
 BUFx4_ASAP7_75t_R hold2044 (.A(net2043),
    .Y(net2044));
 BUFx2_ASAP7_75t_R hold2045 (.A(_01999_),
    .Y(net2045));
 BUFx2_ASAP7_75t_R hold2046 (.A(net2045),
    .Y(net2046));
 BUFx2_ASAP7_75t_R hold2047 (.A(net2046),
    .Y(net2047));
 BUFx4_ASAP7_75t_R hold2048 (.A(_00313_),
    .Y(net2048));
 BUFx4_ASAP7_75t_R hold2049 (.A(net2048),
    .Y(net2049));
 BUFx4_ASAP7_75t_R hold2050 (.A(_00312_),
    .Y(net2050));
 BUFx4_ASAP7_75t_R hold2051 (.A(net2050),
    .Y(net2051));
 BUFx4_ASAP7_75t_R hold2052 (.A(_01978_),
    .Y(net2052));
 BUFx2_ASAP7_75t_R hold2053 (.A(net2052),
    .Y(net2053));
 BUFx4_ASAP7_75t_R hold2054 (.A(_01979_),
    .Y(net2054));
 BUFx2_ASAP7_75t_R hold2055 (.A(net2054),
    .Y(net2055));
 BUFx2_ASAP7_75t_R hold2056 (.A(net222),
    .Y(net2056));
 BUFx2_ASAP7_75t_R hold2057 (.A(net2056),
    .Y(net2057));
 BUFx2_ASAP7_75t_R hold2058 (.A(_01149_),
    .Y(net2058));
 BUFx4_ASAP7_75t_R hold2059 (.A(net2058),
    .Y(net2059));
 BUFx2_ASAP7_75t_R hold2060 (.A(net301),
    .Y(net2060));
 BUFx4_ASAP7_75t_R hold2061 (.A(net2060),
    .Y(net2061));
 BUFx2_ASAP7_75t_R hold2062 (.A(_02005_),
    .Y(net2062));
 BUFx4_ASAP7_75t_R hold2063 (.A(net2062),
    .Y(net2063));
 BUFx2_ASAP7_75t_R hold2064 (.A(net229),
    .Y(net2064));
 BUFx2_ASAP7_75t_R hold2065 (.A(_01953_),
    .Y(net2065));
 BUFx4_ASAP7_75t_R hold2066 (.A(_00322_),
    .Y(net2066));
 BUFx2_ASAP7_75t_R hold2067 (.A(net2066),
    .Y(net2067));
 BUFx4_ASAP7_75t_R hold2068 (.A(_00335_),
    .Y(net2068));
 BUFx2_ASAP7_75t_R hold2069 (.A(net2068),
    .Y(net2069));
 BUFx2_ASAP7_75t_R hold2070 (.A(net230),
    .Y(net2070));
 BUFx4_ASAP7_75t_R hold2071 (.A(_00909_),
    .Y(net2071));
 BUFx2_ASAP7_75t_R hold2072 (.A(net2584),
    .Y(net2072));
 BUFx2_ASAP7_75t_R hold2073 (.A(_00660_),
    .Y(net2073));
 BUFx2_ASAP7_75t_R hold2074 (.A(net2073),
    .Y(net2074));
 BUFx2_ASAP7_75t_R hold2075 (.A(net2580),
    .Y(net2075));
 BUFx2_ASAP7_75t_R hold2076 (.A(net226),
    .Y(net2076));
 BUFx2_ASAP7_75t_R hold2077 (.A(net256),
    .Y(net2077));
 BUFx2_ASAP7_75t_R hold2078 (.A(_01868_),
    .Y(net2078));
 BUFx2_ASAP7_75t_R hold2079 (.A(net2078),
    .Y(net2079));
 BUFx2_ASAP7_75t_R hold2080 (.A(net225),
    .Y(net2080));
 BUFx2_ASAP7_75t_R hold2081 (.A(_01874_),
    .Y(net2081));
 BUFx2_ASAP7_75t_R hold2082 (.A(net2081),
    .Y(net2082));
 BUFx4_ASAP7_75t_R hold2083 (.A(_00259_),
    .Y(net2083));
 BUFx4_ASAP7_75t_R hold2084 (.A(_00256_),
    .Y(net2084));
 BUFx4_ASAP7_75t_R hold2085 (.A(_00363_),
    .Y(net2085));
 BUFx4_ASAP7_75t_R hold2086 (.A(_00255_),
    .Y(net2086));
 BUFx4_ASAP7_75t_R hold2087 (.A(_00253_),
    .Y(net2087));
 BUFx4_ASAP7_75t_R hold2088 (.A(_00254_),
    .Y(net2088));
 BUFx4_ASAP7_75t_R hold2089 (.A(_00364_),
    .Y(net2089));
 BUFx4_ASAP7_75t_R hold2090 (.A(_01871_),
    .Y(net2090));
 BUFx4_ASAP7_75t_R hold2091 (.A(_01889_),
    .Y(net2091));
 BUFx4_ASAP7_75t_R hold2092 (.A(_01880_),
    .Y(net2092));
 BUFx2_ASAP7_75t_R hold2093 (.A(net295),
    .Y(net2093));
 BUFx4_ASAP7_75t_R hold2094 (.A(_01890_),
    .Y(net2094));
 BUFx4_ASAP7_75t_R hold2095 (.A(_01882_),
    .Y(net2095));
 BUFx4_ASAP7_75t_R hold2096 (.A(_01883_),
    .Y(net2096));
 BUFx4_ASAP7_75t_R hold2097 (.A(_01891_),
    .Y(net2097));
 BUFx4_ASAP7_75t_R hold2098 (.A(_01879_),
    .Y(net2098));
 BUFx4_ASAP7_75t_R hold2099 (.A(_01872_),
    .Y(net2099));
 BUFx4_ASAP7_75t_R hold2100 (.A(_00360_),
    .Y(net2100));
 BUFx4_ASAP7_75t_R hold2101 (.A(_01842_),
    .Y(net2101));
 BUFx2_ASAP7_75t_R hold2102 (.A(_00656_),
    .Y(net2102));
 BUFx2_ASAP7_75t_R hold2103 (.A(net205),
    .Y(net2103));
 BUFx2_ASAP7_75t_R hold2104 (.A(net203),
    .Y(net2104));
 BUFx2_ASAP7_75t_R hold2105 (.A(net204),
    .Y(net2105));
 BUFx2_ASAP7_75t_R hold2106 (.A(net2071),
    .Y(net2106));
 BUFx2_ASAP7_75t_R hold2107 (.A(_01878_),
    .Y(net2107));
 BUFx2_ASAP7_75t_R hold2108 (.A(_00351_),
    .Y(net2108));
 BUFx2_ASAP7_75t_R hold2109 (.A(net2108),
    .Y(net2109));
 BUFx4_ASAP7_75t_R hold2110 (.A(net2109),
    .Y(net2110));
 BUFx2_ASAP7_75t_R hold2111 (.A(_00352_),
    .Y(net2111));
 BUFx2_ASAP7_75t_R hold2112 (.A(net2111),
    .Y(net2112));
 BUFx4_ASAP7_75t_R hold2113 (.A(net2112),
    .Y(net2113));
 BUFx4_ASAP7_75t_R hold2114 (.A(_01945_),
    .Y(net2114));
 BUFx2_ASAP7_75t_R hold2115 (.A(net2114),
    .Y(net2115));
 BUFx2_ASAP7_75t_R hold2116 (.A(_00906_),
    .Y(net2116));
 BUFx2_ASAP7_75t_R hold2117 (.A(net2116),
    .Y(net2117));
 BUFx4_ASAP7_75t_R hold2118 (.A(net2117),
    .Y(net2118));
 BUFx4_ASAP7_75t_R hold2119 (.A(_01147_),
    .Y(net2119));
 BUFx4_ASAP7_75t_R hold2120 (.A(net2119),
    .Y(net2120));
 BUFx4_ASAP7_75t_R hold2121 (.A(_01146_),
    .Y(net2121));
 BUFx4_ASAP7_75t_R hold2122 (.A(net2121),
    .Y(net2122));
 BUFx4_ASAP7_75t_R hold2123 (.A(_00665_),
    .Y(net2123));
 BUFx4_ASAP7_75t_R hold2124 (.A(net2123),
    .Y(net2124));
 BUFx4_ASAP7_75t_R hold2125 (.A(net314),
    .Y(net2125));
 BUFx2_ASAP7_75t_R hold2126 (.A(net2125),
    .Y(net2126));
 BUFx4_ASAP7_75t_R hold2127 (.A(_02019_),
    .Y(net2127));
 BUFx2_ASAP7_75t_R hold2128 (.A(net2127),
    .Y(net2128));
 BUFx4_ASAP7_75t_R hold2129 (.A(net293),
    .Y(net2129));
 BUFx2_ASAP7_75t_R hold2130 (.A(net2129),
    .Y(net2130));
 BUFx4_ASAP7_75t_R hold2131 (.A(net312),
    .Y(net2131));
 BUFx2_ASAP7_75t_R hold2132 (.A(net2131),
    .Y(net2132));
 BUFx4_ASAP7_75t_R hold2133 (.A(_01999_),
    .Y(net2133));
 BUFx2_ASAP7_75t_R hold2134 (.A(net2133),
    .Y(net2134));
 BUFx4_ASAP7_75t_R hold2135 (.A(_00664_),
    .Y(net2135));
 BUFx4_ASAP7_75t_R hold2136 (.A(net2135),
    .Y(net2136));
 BUFx2_ASAP7_75t_R hold2137 (.A(_02012_),
    .Y(net2137));
 BUFx2_ASAP7_75t_R hold2138 (.A(net2137),
    .Y(net2138));
 BUFx4_ASAP7_75t_R hold2139 (.A(_00657_),
    .Y(net2139));
 BUFx4_ASAP7_75t_R hold2140 (.A(net2139),
    .Y(net2140));
 BUFx4_ASAP7_75t_R hold2141 (.A(_01151_),
    .Y(net2141));
 BUFx4_ASAP7_75t_R hold2142 (.A(net2141),
    .Y(net2142));
 BUFx2_ASAP7_75t_R hold2143 (.A(_01152_),
    .Y(net2143));
 BUFx4_ASAP7_75t_R hold2144 (.A(net2143),
    .Y(net2144));
 BUFx4_ASAP7_75t_R hold2145 (.A(net285),
    .Y(net2145));
 BUFx2_ASAP7_75t_R hold2146 (.A(net2145),
    .Y(net2146));
 BUFx2_ASAP7_75t_R hold2147 (.A(_01150_),
    .Y(net2147));
 BUFx4_ASAP7_75t_R hold2148 (.A(net2147),
    .Y(net2148));
 BUFx2_ASAP7_75t_R hold2149 (.A(_00661_),
    .Y(net2149));
 BUFx4_ASAP7_75t_R hold2150 (.A(net2149),
    .Y(net2150));
 BUFx2_ASAP7_75t_R hold2151 (.A(_01978_),
    .Y(net2151));
 BUFx2_ASAP7_75t_R hold2152 (.A(net2151),
    .Y(net2152));
 BUFx2_ASAP7_75t_R hold2153 (.A(_01155_),
    .Y(net2153));
 BUFx4_ASAP7_75t_R hold2154 (.A(net2153),
    .Y(net2154));
 BUFx2_ASAP7_75t_R hold2155 (.A(_00659_),
    .Y(net2155));
 BUFx4_ASAP7_75t_R hold2156 (.A(net2155),
    .Y(net2156));
 BUFx2_ASAP7_75t_R hold2157 (.A(_01154_),
    .Y(net2157));
 BUFx2_ASAP7_75t_R hold2158 (.A(net2157),
    .Y(net2158));
 BUFx2_ASAP7_75t_R hold2159 (.A(_01979_),
    .Y(net2159));
 BUFx2_ASAP7_75t_R hold2160 (.A(net2159),
    .Y(net2160));
 BUFx2_ASAP7_75t_R hold2161 (.A(_00902_),
    .Y(net2161));
 BUFx4_ASAP7_75t_R hold2162 (.A(net2161),
    .Y(net2162));
 BUFx2_ASAP7_75t_R hold2163 (.A(_00236_),
    .Y(net2163));
 BUFx4_ASAP7_75t_R hold2164 (.A(net2163),
    .Y(net2164));
 BUFx2_ASAP7_75t_R hold2165 (.A(_00362_),
    .Y(net2165));
 BUFx2_ASAP7_75t_R hold2166 (.A(net2165),
    .Y(net2166));
 BUFx2_ASAP7_75t_R hold2167 (.A(_00234_),
    .Y(net2167));
 BUFx2_ASAP7_75t_R hold2168 (.A(net2167),
    .Y(net2168));
 BUFx2_ASAP7_75t_R hold2169 (.A(net301),
    .Y(net2169));
 BUFx2_ASAP7_75t_R hold2170 (.A(net2169),
    .Y(net2170));
 BUFx2_ASAP7_75t_R hold2171 (.A(_02005_),
    .Y(net2171));
 BUFx2_ASAP7_75t_R hold2172 (.A(net2171),
    .Y(net2172));
 BUFx2_ASAP7_75t_R hold2173 (.A(_00237_),
    .Y(net2173));
 BUFx2_ASAP7_75t_R hold2174 (.A(net2173),
    .Y(net2174));
 BUFx2_ASAP7_75t_R hold2175 (.A(_00238_),
    .Y(net2175));
 BUFx2_ASAP7_75t_R hold2176 (.A(net2175),
    .Y(net2176));
 BUFx2_ASAP7_75t_R hold2177 (.A(_00233_),
    .Y(net2177));
 BUFx2_ASAP7_75t_R hold2178 (.A(net2177),
    .Y(net2178));
 BUFx4_ASAP7_75t_R hold2179 (.A(_00359_),
    .Y(net2179));
 BUFx4_ASAP7_75t_R hold2180 (.A(_00361_),
    .Y(net2180));
 BUFx4_ASAP7_75t_R hold2181 (.A(_02012_),
    .Y(net2181));
 BUFx2_ASAP7_75t_R hold2182 (.A(net2181),
    .Y(net2182));
 BUFx4_ASAP7_75t_R hold2183 (.A(_00361_),
    .Y(net2183));
 BUFx4_ASAP7_75t_R hold2184 (.A(_02708_),
    .Y(net2184));
 BUFx2_ASAP7_75t_R hold2185 (.A(_02706_),
    .Y(net2185));
 BUFx4_ASAP7_75t_R hold2186 (.A(_02707_),
    .Y(net2186));
 BUFx4_ASAP7_75t_R hold2187 (.A(_02618_),
    .Y(net2187));
 BUFx4_ASAP7_75t_R hold2188 (.A(_02619_),
    .Y(net2188));
 BUFx2_ASAP7_75t_R hold2189 (.A(_02620_),
    .Y(net2189));
 BUFx4_ASAP7_75t_R hold2190 (.A(_02621_),
    .Y(net2190));
 BUFx2_ASAP7_75t_R hold2191 (.A(_03876_),
    .Y(net2191));
 BUFx4_ASAP7_75t_R hold2192 (.A(_02585_),
    .Y(net2192));
 BUFx4_ASAP7_75t_R hold2193 (.A(net2192),
    .Y(net2193));
 BUFx4_ASAP7_75t_R hold2194 (.A(_02604_),
    .Y(net2194));
 BUFx4_ASAP7_75t_R hold2195 (.A(net2194),
    .Y(net2195));
 BUFx4_ASAP7_75t_R hold2196 (.A(_02605_),
    .Y(net2196));
 BUFx4_ASAP7_75t_R hold2197 (.A(net2196),
    .Y(net2197));
 BUFx4_ASAP7_75t_R hold2198 (.A(_02602_),
    .Y(net2198));
 BUFx4_ASAP7_75t_R hold2199 (.A(net2198),
    .Y(net2199));
 BUFx4_ASAP7_75t_R hold2200 (.A(_02603_),
    .Y(net2200));
 BUFx4_ASAP7_75t_R hold2201 (.A(net2200),
    .Y(net2201));
 BUFx4_ASAP7_75t_R hold2202 (.A(_02581_),
    .Y(net2202));
 BUFx4_ASAP7_75t_R hold2203 (.A(net2202),
    .Y(net2203));
 BUFx4_ASAP7_75t_R hold2204 (.A(_02582_),
    .Y(net2204));
 BUFx4_ASAP7_75t_R hold2205 (.A(net2204),
    .Y(net2205));
 BUFx4_ASAP7_75t_R hold2206 (.A(_02580_),
    .Y(net2206));
 BUFx4_ASAP7_75t_R hold2207 (.A(net2206),
    .Y(net2207));
 BUFx4_ASAP7_75t_R hold2208 (.A(_02599_),
    .Y(net2208));
 BUFx4_ASAP7_75t_R hold2209 (.A(net2208),
    .Y(net2209));
 BUFx4_ASAP7_75t_R hold2210 (.A(_02572_),
    .Y(net2210));
 BUFx4_ASAP7_75t_R hold2211 (.A(net2210),
    .Y(net2211));
 BUFx4_ASAP7_75t_R hold2212 (.A(_02606_),
    .Y(net2212));
 BUFx4_ASAP7_75t_R hold2213 (.A(net2212),
    .Y(net2213));
 BUFx4_ASAP7_75t_R hold2214 (.A(_02583_),
    .Y(net2214));
 BUFx4_ASAP7_75t_R hold2215 (.A(net2214),
    .Y(net2215));
 BUFx4_ASAP7_75t_R hold2216 (.A(_02584_),
    .Y(net2216));
 BUFx4_ASAP7_75t_R hold2217 (.A(net2216),
    .Y(net2217));
 BUFx4_ASAP7_75t_R hold2218 (.A(_02579_),
    .Y(net2218));
 BUFx4_ASAP7_75t_R hold2219 (.A(net2218),
    .Y(net2219));
 BUFx4_ASAP7_75t_R hold2220 (.A(_02578_),
    .Y(net2220));
 BUFx4_ASAP7_75t_R hold2221 (.A(net2220),
    .Y(net2221));
 BUFx4_ASAP7_75t_R hold2222 (.A(_02601_),
    .Y(net2222));
 BUFx4_ASAP7_75t_R hold2223 (.A(net2222),
    .Y(net2223));
 BUFx4_ASAP7_75t_R hold2224 (.A(_02598_),
    .Y(net2224));
 BUFx4_ASAP7_75t_R hold2225 (.A(net2224),
    .Y(net2225));
 BUFx4_ASAP7_75t_R hold2226 (.A(_02597_),
    .Y(net2226));
 BUFx4_ASAP7_75t_R hold2227 (.A(net2226),
    .Y(net2227));
 BUFx4_ASAP7_75t_R hold2228 (.A(_02608_),
    .Y(net2228));
 BUFx4_ASAP7_75t_R hold2229 (.A(net2228),
    .Y(net2229));
 BUFx4_ASAP7_75t_R hold2230 (.A(_02607_),
    .Y(net2230));
 BUFx4_ASAP7_75t_R hold2231 (.A(net2230),
    .Y(net2231));
 BUFx4_ASAP7_75t_R hold2232 (.A(_02586_),
    .Y(net2232));
 BUFx4_ASAP7_75t_R hold2233 (.A(net2232),
    .Y(net2233));
 BUFx4_ASAP7_75t_R hold2234 (.A(_02591_),
    .Y(net2234));
 BUFx4_ASAP7_75t_R hold2235 (.A(net2234),
    .Y(net2235));
 BUFx4_ASAP7_75t_R hold2236 (.A(_02613_),
    .Y(net2236));
 BUFx4_ASAP7_75t_R hold2237 (.A(net2236),
    .Y(net2237));
 BUFx4_ASAP7_75t_R hold2238 (.A(_02612_),
    .Y(net2238));
 BUFx4_ASAP7_75t_R hold2239 (.A(net2238),
    .Y(net2239));
 BUFx4_ASAP7_75t_R hold2240 (.A(_02573_),
    .Y(net2240));
 BUFx4_ASAP7_75t_R hold2241 (.A(net2240),
    .Y(net2241));
 BUFx4_ASAP7_75t_R hold2242 (.A(_02588_),
    .Y(net2242));
 BUFx4_ASAP7_75t_R hold2243 (.A(net2242),
    .Y(net2243));
 BUFx4_ASAP7_75t_R hold2244 (.A(_02575_),
    .Y(net2244));
 BUFx4_ASAP7_75t_R hold2245 (.A(net2244),
    .Y(net2245));
 BUFx4_ASAP7_75t_R hold2246 (.A(_02577_),
    .Y(net2246));
 BUFx4_ASAP7_75t_R hold2247 (.A(net2246),
    .Y(net2247));
 BUFx4_ASAP7_75t_R hold2248 (.A(_02587_),
    .Y(net2248));
 BUFx4_ASAP7_75t_R hold2249 (.A(net2248),
    .Y(net2249));
 BUFx4_ASAP7_75t_R hold2250 (.A(_02574_),
    .Y(net2250));
 BUFx4_ASAP7_75t_R hold2251 (.A(net2250),
    .Y(net2251));
 BUFx4_ASAP7_75t_R hold2252 (.A(_02609_),
    .Y(net2252));
 BUFx4_ASAP7_75t_R hold2253 (.A(net2252),
    .Y(net2253));
 BUFx2_ASAP7_75t_R hold2254 (.A(hdr_data[51]),
    .Y(net2254));
 BUFx2_ASAP7_75t_R hold2255 (.A(net2254),
    .Y(net2255));
 BUFx4_ASAP7_75t_R hold2256 (.A(hdr_data[48]),
    .Y(net2256));
 BUFx4_ASAP7_75t_R hold2257 (.A(net2256),
    .Y(net2257));
 BUFx4_ASAP7_75t_R hold2258 (.A(hdr_data[55]),
    .Y(net2258));
 BUFx4_ASAP7_75t_R hold2259 (.A(net2258),
    .Y(net2259));
 BUFx2_ASAP7_75t_R hold2260 (.A(hdr_data[50]),
    .Y(net2260));
 BUFx2_ASAP7_75t_R hold2261 (.A(net2260),
    .Y(net2261));
 BUFx2_ASAP7_75t_R hold2262 (.A(hdr_data[49]),
    .Y(net2262));
 BUFx2_ASAP7_75t_R hold2263 (.A(net2262),
    .Y(net2263));
 BUFx4_ASAP7_75t_R hold2264 (.A(hdr_data[31]),
    .Y(net2264));
 BUFx4_ASAP7_75t_R hold2265 (.A(net2264),
    .Y(net2265));
 BUFx2_ASAP7_75t_R hold2266 (.A(hdr_data[47]),
    .Y(net2266));
 BUFx2_ASAP7_75t_R hold2267 (.A(net2266),
    .Y(net2267));
 BUFx4_ASAP7_75t_R hold2268 (.A(hdr_data[65]),
    .Y(net2268));
 BUFx4_ASAP7_75t_R hold2269 (.A(net2268),
    .Y(net2269));
 BUFx2_ASAP7_75t_R hold2270 (.A(hdr_data[71]),
    .Y(net2270));
 BUFx2_ASAP7_75t_R hold2271 (.A(net2270),
    .Y(net2271));
 BUFx2_ASAP7_75t_R hold2272 (.A(hdr_data[26]),
    .Y(net2272));
 BUFx2_ASAP7_75t_R hold2273 (.A(net2272),
    .Y(net2273));
 BUFx2_ASAP7_75t_R hold2274 (.A(hdr_data[24]),
    .Y(net2274));
 BUFx2_ASAP7_75t_R hold2275 (.A(net2274),
    .Y(net2275));
 BUFx2_ASAP7_75t_R hold2276 (.A(hdr_data[25]),
    .Y(net2276));
 BUFx2_ASAP7_75t_R hold2277 (.A(net2276),
    .Y(net2277));
 BUFx4_ASAP7_75t_R hold2278 (.A(net689),
    .Y(net2278));
 BUFx4_ASAP7_75t_R hold2279 (.A(net2278),
    .Y(net2279));
 BUFx4_ASAP7_75t_R hold2280 (.A(net694),
    .Y(net2280));
 BUFx4_ASAP7_75t_R hold2281 (.A(net2280),
    .Y(net2281));
 BUFx4_ASAP7_75t_R hold2282 (.A(net696),
    .Y(net2282));
 BUFx4_ASAP7_75t_R hold2283 (.A(net2282),
    .Y(net2283));
 BUFx4_ASAP7_75t_R hold2284 (.A(net629),
    .Y(net2284));
 BUFx4_ASAP7_75t_R hold2285 (.A(net2284),
    .Y(net2285));
 BUFx4_ASAP7_75t_R hold2286 (.A(net665),
    .Y(net2286));
 BUFx4_ASAP7_75t_R hold2287 (.A(net2286),
    .Y(net2287));
 BUFx2_ASAP7_75t_R hold2288 (.A(_02563_),
    .Y(net2288));
 BUFx2_ASAP7_75t_R hold2289 (.A(net2288),
    .Y(net2289));
 BUFx2_ASAP7_75t_R hold2290 (.A(_02614_),
    .Y(net2290));
 BUFx2_ASAP7_75t_R hold2291 (.A(net2290),
    .Y(net2291));
 BUFx2_ASAP7_75t_R hold2292 (.A(_02590_),
    .Y(net2292));
 BUFx2_ASAP7_75t_R hold2293 (.A(net2292),
    .Y(net2293));
 BUFx2_ASAP7_75t_R hold2294 (.A(_02564_),
    .Y(net2294));
 BUFx2_ASAP7_75t_R hold2295 (.A(net2294),
    .Y(net2295));
 BUFx2_ASAP7_75t_R hold2296 (.A(_02566_),
    .Y(net2296));
 BUFx2_ASAP7_75t_R hold2297 (.A(net2296),
    .Y(net2297));
 BUFx2_ASAP7_75t_R hold2298 (.A(_02561_),
    .Y(net2298));
 BUFx2_ASAP7_75t_R hold2299 (.A(net2298),
    .Y(net2299));
 BUFx2_ASAP7_75t_R hold2300 (.A(_02555_),
    .Y(net2300));
 BUFx2_ASAP7_75t_R hold2301 (.A(net2300),
    .Y(net2301));
 BUFx2_ASAP7_75t_R hold2302 (.A(_02557_),
    .Y(net2302));
 BUFx2_ASAP7_75t_R hold2303 (.A(net2302),
    .Y(net2303));
 BUFx2_ASAP7_75t_R hold2304 (.A(_02562_),
    .Y(net2304));
 BUFx2_ASAP7_75t_R hold2305 (.A(net2304),
    .Y(net2305));
 BUFx2_ASAP7_75t_R hold2306 (.A(_02567_),
    .Y(net2306));
 BUFx2_ASAP7_75t_R hold2307 (.A(net2306),
    .Y(net2307));
 BUFx2_ASAP7_75t_R hold2308 (.A(_02558_),
    .Y(net2308));
 BUFx2_ASAP7_75t_R hold2309 (.A(net2308),
    .Y(net2309));
 BUFx2_ASAP7_75t_R hold2310 (.A(_02568_),
    .Y(net2310));
 BUFx2_ASAP7_75t_R hold2311 (.A(net2310),
    .Y(net2311));
 BUFx4_ASAP7_75t_R hold2312 (.A(_02559_),
    .Y(net2312));
 BUFx4_ASAP7_75t_R hold2313 (.A(net2312),
    .Y(net2313));
 BUFx2_ASAP7_75t_R hold2314 (.A(_02565_),
    .Y(net2314));
 BUFx2_ASAP7_75t_R hold2315 (.A(net2314),
    .Y(net2315));
 BUFx2_ASAP7_75t_R hold2316 (.A(_02560_),
    .Y(net2316));
 BUFx2_ASAP7_75t_R hold2317 (.A(net2316),
    .Y(net2317));
 BUFx2_ASAP7_75t_R hold2318 (.A(_02554_),
    .Y(net2318));
 BUFx2_ASAP7_75t_R hold2319 (.A(net2318),
    .Y(net2319));
 BUFx4_ASAP7_75t_R hold2320 (.A(_02550_),
    .Y(net2320));
 BUFx4_ASAP7_75t_R hold2321 (.A(net2320),
    .Y(net2321));
 BUFx2_ASAP7_75t_R hold2322 (.A(_02545_),
    .Y(net2322));
 BUFx2_ASAP7_75t_R hold2323 (.A(net2322),
    .Y(net2323));
 BUFx4_ASAP7_75t_R hold2324 (.A(_02548_),
    .Y(net2324));
 BUFx4_ASAP7_75t_R hold2325 (.A(net2324),
    .Y(net2325));
 BUFx4_ASAP7_75t_R hold2326 (.A(net2633),
    .Y(net2326));
 BUFx2_ASAP7_75t_R hold2327 (.A(net2326),
    .Y(net2327));
 BUFx4_ASAP7_75t_R hold2328 (.A(_02546_),
    .Y(net2328));
 BUFx4_ASAP7_75t_R hold2329 (.A(net2328),
    .Y(net2329));
 BUFx4_ASAP7_75t_R hold2330 (.A(_02549_),
    .Y(net2330));
 BUFx4_ASAP7_75t_R hold2331 (.A(net2330),
    .Y(net2331));
 BUFx4_ASAP7_75t_R hold2332 (.A(_02547_),
    .Y(net2332));
 BUFx4_ASAP7_75t_R hold2333 (.A(net2332),
    .Y(net2333));
 BUFx4_ASAP7_75t_R hold2334 (.A(_02553_),
    .Y(net2334));
 BUFx4_ASAP7_75t_R hold2335 (.A(net2334),
    .Y(net2335));
 BUFx4_ASAP7_75t_R hold2336 (.A(_02552_),
    .Y(net2336));
 BUFx4_ASAP7_75t_R hold2337 (.A(net2336),
    .Y(net2337));
 BUFx4_ASAP7_75t_R hold2338 (.A(_02551_),
    .Y(net2338));
 BUFx4_ASAP7_75t_R hold2339 (.A(net2338),
    .Y(net2339));
 BUFx2_ASAP7_75t_R hold2340 (.A(slice1_ready),
    .Y(net2340));
 BUFx2_ASAP7_75t_R hold2341 (.A(net2340),
    .Y(net2341));
 BUFx4_ASAP7_75t_R hold2342 (.A(slice2_ready),
    .Y(net2342));
 BUFx4_ASAP7_75t_R hold2343 (.A(slice3_ready),
    .Y(net2343));
 BUFx2_ASAP7_75t_R hold2344 (.A(_00863_),
    .Y(net2344));
 BUFx2_ASAP7_75t_R hold2345 (.A(_04531_),
    .Y(net2345));
 BUFx2_ASAP7_75t_R hold2346 (.A(ring_in[29]),
    .Y(net2346));
 BUFx2_ASAP7_75t_R hold2347 (.A(ring_in[24]),
    .Y(net2347));
 BUFx2_ASAP7_75t_R hold2348 (.A(ring_in[27]),
    .Y(net2348));
 BUFx2_ASAP7_75t_R hold2349 (.A(ring_in[31]),
    .Y(net2349));
 BUFx2_ASAP7_75t_R hold2350 (.A(ring_in[26]),
    .Y(net2350));
 BUFx2_ASAP7_75t_R hold2351 (.A(_04523_),
    .Y(net2351));
 BUFx2_ASAP7_75t_R hold2352 (.A(_04524_),
    .Y(net2352));
 BUFx2_ASAP7_75t_R hold2353 (.A(ring_in[11]),
    .Y(net2353));
 BUFx2_ASAP7_75t_R hold2354 (.A(ring_in[18]),
    .Y(net2354));
 BUFx2_ASAP7_75t_R hold2355 (.A(_04519_),
    .Y(net2355));
 BUFx2_ASAP7_75t_R hold2356 (.A(ring_in[17]),
    .Y(net2356));
 BUFx2_ASAP7_75t_R hold2357 (.A(ring_in[16]),
    .Y(net2357));
 BUFx2_ASAP7_75t_R hold2358 (.A(_04521_),
    .Y(net2358));
 BUFx2_ASAP7_75t_R hold2359 (.A(ring_in[13]),
    .Y(net2359));
 BUFx2_ASAP7_75t_R hold2360 (.A(_04522_),
    .Y(net2360));
 BUFx2_ASAP7_75t_R hold2361 (.A(ring_in[23]),
    .Y(net2361));
 BUFx2_ASAP7_75t_R hold2362 (.A(_04520_),
    .Y(net2362));
 BUFx2_ASAP7_75t_R hold2363 (.A(_04534_),
    .Y(net2363));
 BUFx2_ASAP7_75t_R hold2364 (.A(ring_in[15]),
    .Y(net2364));
 BUFx2_ASAP7_75t_R hold2365 (.A(_04532_),
    .Y(net2365));
 BUFx2_ASAP7_75t_R hold2366 (.A(_04517_),
    .Y(net2366));
 BUFx2_ASAP7_75t_R hold2367 (.A(_04516_),
    .Y(net2367));
 BUFx2_ASAP7_75t_R hold2368 (.A(_04515_),
    .Y(net2368));
 BUFx2_ASAP7_75t_R hold2369 (.A(ring_in[21]),
    .Y(net2369));
 BUFx2_ASAP7_75t_R hold2370 (.A(ring_in[14]),
    .Y(net2370));
 BUFx2_ASAP7_75t_R hold2371 (.A(_04518_),
    .Y(net2371));
 BUFx2_ASAP7_75t_R hold2372 (.A(_04533_),
    .Y(net2372));
 BUFx2_ASAP7_75t_R hold2373 (.A(ring_in[22]),
    .Y(net2373));
 BUFx2_ASAP7_75t_R hold2374 (.A(ring_in[12]),
    .Y(net2374));
 BUFx2_ASAP7_75t_R hold2375 (.A(ring_in[19]),
    .Y(net2375));
 BUFx2_ASAP7_75t_R hold2376 (.A(ring_in[20]),
    .Y(net2376));
 BUFx2_ASAP7_75t_R hold2377 (.A(_00491_),
    .Y(net2377));
 BUFx2_ASAP7_75t_R hold2378 (.A(_01002_),
    .Y(net2378));
 BUFx2_ASAP7_75t_R hold2379 (.A(_00167_),
    .Y(net2379));
 BUFx2_ASAP7_75t_R hold2380 (.A(_04429_),
    .Y(net2380));
 BUFx2_ASAP7_75t_R hold2381 (.A(ring_in[25]),
    .Y(net2381));
 BUFx2_ASAP7_75t_R hold2382 (.A(ring_in[28]),
    .Y(net2382));
 BUFx2_ASAP7_75t_R hold2383 (.A(ring_in[30]),
    .Y(net2383));
 BUFx2_ASAP7_75t_R hold2384 (.A(_00224_),
    .Y(net2384));
 BUFx2_ASAP7_75t_R hold2385 (.A(ring_in[9]),
    .Y(net2385));
 BUFx2_ASAP7_75t_R hold2386 (.A(_00229_),
    .Y(net2386));
 BUFx2_ASAP7_75t_R hold2387 (.A(scan_chain_2_in),
    .Y(net2387));
 BUFx2_ASAP7_75t_R hold2388 (.A(ring_in[8]),
    .Y(net2388));
 BUFx2_ASAP7_75t_R hold2389 (.A(_00202_),
    .Y(net2389));
 BUFx2_ASAP7_75t_R hold2390 (.A(ring_in[7]),
    .Y(net2390));
 BUFx2_ASAP7_75t_R hold2391 (.A(ring_in[4]),
    .Y(net2391));
 BUFx2_ASAP7_75t_R hold2392 (.A(_00003_),
    .Y(net2392));
 BUFx2_ASAP7_75t_R hold2393 (.A(ring_in[3]),
    .Y(net2393));
 BUFx2_ASAP7_75t_R hold2394 (.A(ring_in[5]),
    .Y(net2394));
 BUFx2_ASAP7_75t_R hold2395 (.A(_00149_),
    .Y(net2395));
 BUFx2_ASAP7_75t_R hold2396 (.A(_02835_),
    .Y(net2396));
 BUFx2_ASAP7_75t_R hold2397 (.A(_04536_),
    .Y(net2397));
 BUFx2_ASAP7_75t_R hold2410 (.A(net194),
    .Y(net2410));
 BUFx4_ASAP7_75t_R hold2411 (.A(_01948_),
    .Y(net2411));
 BUFx2_ASAP7_75t_R hold2412 (.A(net216),
    .Y(net2412));
 BUFx2_ASAP7_75t_R hold2413 (.A(net199),
    .Y(net2413));
 BUFx2_ASAP7_75t_R hold2414 (.A(net197),
    .Y(net2414));
 BUFx2_ASAP7_75t_R hold2415 (.A(net195),
    .Y(net2415));
 BUFx2_ASAP7_75t_R hold2416 (.A(net201),
    .Y(net2416));
 BUFx4_ASAP7_75t_R hold2417 (.A(net2110),
    .Y(net2417));
 BUFx4_ASAP7_75t_R hold2418 (.A(net2113),
    .Y(net2418));
 BUFx2_ASAP7_75t_R hold2419 (.A(_01944_),
    .Y(net2419));
 BUFx2_ASAP7_75t_R hold2420 (.A(_02017_),
    .Y(net2420));
 BUFx2_ASAP7_75t_R hold2421 (.A(_02018_),
    .Y(net2421));
 BUFx2_ASAP7_75t_R hold2422 (.A(net2042),
    .Y(net2422));
 BUFx2_ASAP7_75t_R hold2423 (.A(net2044),
    .Y(net2423));
 BUFx2_ASAP7_75t_R hold2424 (.A(net198),
    .Y(net2424));
 BUFx2_ASAP7_75t_R hold2425 (.A(net2128),
    .Y(net2425));
 BUFx2_ASAP7_75t_R hold2426 (.A(net2051),
    .Y(net2426));
 BUFx2_ASAP7_75t_R hold2427 (.A(net2049),
    .Y(net2427));
 BUFx4_ASAP7_75t_R hold2428 (.A(net2299),
    .Y(net2428));
 BUFx4_ASAP7_75t_R hold2429 (.A(_02594_),
    .Y(net2429));
 BUFx4_ASAP7_75t_R hold2430 (.A(_02592_),
    .Y(net2430));
 BUFx4_ASAP7_75t_R hold2431 (.A(_02616_),
    .Y(net2431));
 BUFx4_ASAP7_75t_R hold2432 (.A(net2315),
    .Y(net2432));
 BUFx4_ASAP7_75t_R hold2433 (.A(net2289),
    .Y(net2433));
 BUFx4_ASAP7_75t_R hold2434 (.A(_02569_),
    .Y(net2434));
 BUFx2_ASAP7_75t_R hold2435 (.A(net2191),
    .Y(net2435));
 BUFx4_ASAP7_75t_R hold2436 (.A(net2291),
    .Y(net2436));
 BUFx4_ASAP7_75t_R hold2437 (.A(_02571_),
    .Y(net2437));
 BUFx4_ASAP7_75t_R hold2438 (.A(net2319),
    .Y(net2438));
 BUFx4_ASAP7_75t_R hold2439 (.A(net2303),
    .Y(net2439));
 BUFx4_ASAP7_75t_R hold2440 (.A(net2311),
    .Y(net2440));
 BUFx4_ASAP7_75t_R hold2441 (.A(net2309),
    .Y(net2441));
 BUFx2_ASAP7_75t_R hold2442 (.A(net2293),
    .Y(net2442));
 BUFx2_ASAP7_75t_R hold2443 (.A(net2297),
    .Y(net2443));
 BUFx2_ASAP7_75t_R hold2444 (.A(net2301),
    .Y(net2444));
 BUFx2_ASAP7_75t_R hold2445 (.A(_02570_),
    .Y(net2445));
 BUFx2_ASAP7_75t_R hold2446 (.A(net2185),
    .Y(net2446));
 BUFx2_ASAP7_75t_R hold2447 (.A(net2295),
    .Y(net2447));
 BUFx2_ASAP7_75t_R hold2448 (.A(_02596_),
    .Y(net2448));
 BUFx2_ASAP7_75t_R hold2449 (.A(_02595_),
    .Y(net2449));
 BUFx2_ASAP7_75t_R hold2450 (.A(net2317),
    .Y(net2450));
 BUFx2_ASAP7_75t_R hold2451 (.A(net2307),
    .Y(net2451));
 BUFx2_ASAP7_75t_R hold2452 (.A(net2305),
    .Y(net2452));
 BUFx2_ASAP7_75t_R hold2453 (.A(net2323),
    .Y(net2453));
 BUFx2_ASAP7_75t_R hold2454 (.A(_02693_),
    .Y(net2454));
 BUFx2_ASAP7_75t_R hold2455 (.A(_04772_),
    .Y(net2455));
 BUFx2_ASAP7_75t_R hold2456 (.A(_01283_),
    .Y(net2456));
 BUFx2_ASAP7_75t_R hold2457 (.A(_01284_),
    .Y(net2457));
 BUFx2_ASAP7_75t_R hold2458 (.A(_01285_),
    .Y(net2458));
 BUFx2_ASAP7_75t_R hold2459 (.A(_04816_),
    .Y(net2459));
 BUFx2_ASAP7_75t_R hold2460 (.A(net2189),
    .Y(net2460));
 BUFx2_ASAP7_75t_R hold2461 (.A(_01286_),
    .Y(net2461));
 BUFx2_ASAP7_75t_R hold2462 (.A(_00316_),
    .Y(net2462));
 BUFx2_ASAP7_75t_R hold2463 (.A(net2387),
    .Y(net2463));
 BUFx2_ASAP7_75t_R hold2464 (.A(_04808_),
    .Y(net2464));
 BUFx2_ASAP7_75t_R hold2465 (.A(net204),
    .Y(net2465));
 BUFx2_ASAP7_75t_R hold2466 (.A(net2064),
    .Y(net2466));
 BUFx2_ASAP7_75t_R hold2467 (.A(net574),
    .Y(net2467));
 BUFx2_ASAP7_75t_R hold2468 (.A(_01940_),
    .Y(net2468));
 BUFx2_ASAP7_75t_R hold2469 (.A(_01957_),
    .Y(net2469));
 BUFx2_ASAP7_75t_R hold2470 (.A(net224),
    .Y(net2470));
 BUFx2_ASAP7_75t_R hold2471 (.A(_01948_),
    .Y(net2471));
 BUFx4_ASAP7_75t_R hold2472 (.A(_00344_),
    .Y(net2472));
 BUFx2_ASAP7_75t_R hold2473 (.A(net205),
    .Y(net2473));
 BUFx2_ASAP7_75t_R hold2474 (.A(_01972_),
    .Y(net2474));
 BUFx2_ASAP7_75t_R hold2475 (.A(_01947_),
    .Y(net2475));
 BUFx4_ASAP7_75t_R hold2476 (.A(net1975),
    .Y(net2476));
 BUFx4_ASAP7_75t_R hold2477 (.A(net1961),
    .Y(net2477));
 BUFx2_ASAP7_75t_R hold2478 (.A(net203),
    .Y(net2478));
 BUFx2_ASAP7_75t_R hold2479 (.A(net2080),
    .Y(net2479));
 BUFx2_ASAP7_75t_R hold2480 (.A(net1968),
    .Y(net2480));
 BUFx2_ASAP7_75t_R hold2481 (.A(net1991),
    .Y(net2481));
 BUFx4_ASAP7_75t_R hold2482 (.A(net1978),
    .Y(net2482));
 BUFx2_ASAP7_75t_R hold2483 (.A(net1987),
    .Y(net2483));
 BUFx2_ASAP7_75t_R hold2484 (.A(net1993),
    .Y(net2484));
 BUFx2_ASAP7_75t_R hold2485 (.A(net2070),
    .Y(net2485));
 BUFx2_ASAP7_75t_R hold2486 (.A(net235),
    .Y(net2486));
 BUFx2_ASAP7_75t_R hold2487 (.A(net2076),
    .Y(net2487));
 BUFx2_ASAP7_75t_R hold2488 (.A(net240),
    .Y(net2488));
 BUFx2_ASAP7_75t_R hold2489 (.A(net2064),
    .Y(net2489));
 BUFx2_ASAP7_75t_R hold2490 (.A(net2076),
    .Y(net2490));
 BUFx2_ASAP7_75t_R hold2491 (.A(net2070),
    .Y(net2491));
 BUFx2_ASAP7_75t_R hold2492 (.A(net233),
    .Y(net2492));
 BUFx2_ASAP7_75t_R hold2493 (.A(net2063),
    .Y(net2493));
 BUFx2_ASAP7_75t_R hold2494 (.A(net2061),
    .Y(net2494));
 BUFx2_ASAP7_75t_R hold2495 (.A(_01877_),
    .Y(net2495));
 BUFx2_ASAP7_75t_R hold2496 (.A(net2126),
    .Y(net2496));
 BUFx2_ASAP7_75t_R hold2497 (.A(net1883),
    .Y(net2497));
 BUFx2_ASAP7_75t_R hold2498 (.A(_01944_),
    .Y(net2498));
 BUFx2_ASAP7_75t_R hold2499 (.A(net302),
    .Y(net2499));
 BUFx2_ASAP7_75t_R hold2500 (.A(net174),
    .Y(net2500));
 BUFx2_ASAP7_75t_R hold2501 (.A(net290),
    .Y(net2501));
 BUFx2_ASAP7_75t_R hold2502 (.A(_02020_),
    .Y(net2502));
 BUFx2_ASAP7_75t_R hold2503 (.A(net196),
    .Y(net2503));
 BUFx2_ASAP7_75t_R hold2504 (.A(_01981_),
    .Y(net2504));
 BUFx2_ASAP7_75t_R hold2505 (.A(net177),
    .Y(net2505));
 BUFx2_ASAP7_75t_R hold2506 (.A(net296),
    .Y(net2506));
 BUFx2_ASAP7_75t_R hold2507 (.A(net2132),
    .Y(net2507));
 BUFx2_ASAP7_75t_R hold2508 (.A(net200),
    .Y(net2508));
 BUFx2_ASAP7_75t_R hold2509 (.A(net202),
    .Y(net2509));
 BUFx2_ASAP7_75t_R hold2510 (.A(net284),
    .Y(net2510));
 BUFx2_ASAP7_75t_R hold2511 (.A(_01886_),
    .Y(net2511));
 BUFx2_ASAP7_75t_R hold2512 (.A(_01983_),
    .Y(net2512));
 BUFx2_ASAP7_75t_R hold2513 (.A(net2037),
    .Y(net2513));
 BUFx2_ASAP7_75t_R hold2514 (.A(net2130),
    .Y(net2514));
 BUFx2_ASAP7_75t_R hold2515 (.A(_01876_),
    .Y(net2515));
 BUFx2_ASAP7_75t_R hold2516 (.A(net193),
    .Y(net2516));
 BUFx2_ASAP7_75t_R hold2517 (.A(_01892_),
    .Y(net2517));
 BUFx2_ASAP7_75t_R hold2518 (.A(_01980_),
    .Y(net2518));
 BUFx2_ASAP7_75t_R hold2519 (.A(_01881_),
    .Y(net2519));
 BUFx2_ASAP7_75t_R hold2520 (.A(net179),
    .Y(net2520));
 BUFx2_ASAP7_75t_R hold2521 (.A(net180),
    .Y(net2521));
 BUFx2_ASAP7_75t_R hold2522 (.A(net190),
    .Y(net2522));
 BUFx2_ASAP7_75t_R hold2523 (.A(_01839_),
    .Y(net2523));
 BUFx2_ASAP7_75t_R hold2524 (.A(net172),
    .Y(net2524));
 BUFx2_ASAP7_75t_R hold2525 (.A(net188),
    .Y(net2525));
 BUFx2_ASAP7_75t_R hold2526 (.A(net187),
    .Y(net2526));
 BUFx2_ASAP7_75t_R hold2527 (.A(_01887_),
    .Y(net2527));
 BUFx2_ASAP7_75t_R hold2528 (.A(_01983_),
    .Y(net2528));
 BUFx2_ASAP7_75t_R hold2529 (.A(_01839_),
    .Y(net2529));
 BUFx2_ASAP7_75t_R hold2530 (.A(net233),
    .Y(net2530));
 BUFx2_ASAP7_75t_R hold2531 (.A(net2197),
    .Y(net2531));
 BUFx2_ASAP7_75t_R hold2532 (.A(net2199),
    .Y(net2532));
 BUFx2_ASAP7_75t_R hold2533 (.A(net2184),
    .Y(net2533));
 BUFx2_ASAP7_75t_R hold2534 (.A(net2187),
    .Y(net2534));
 BUFx2_ASAP7_75t_R hold2535 (.A(net2195),
    .Y(net2535));
 BUFx2_ASAP7_75t_R hold2536 (.A(net2213),
    .Y(net2536));
 BUFx2_ASAP7_75t_R hold2537 (.A(net2225),
    .Y(net2537));
 BUFx2_ASAP7_75t_R hold2538 (.A(net2229),
    .Y(net2538));
 BUFx2_ASAP7_75t_R hold2539 (.A(net2201),
    .Y(net2539));
 BUFx2_ASAP7_75t_R hold2540 (.A(net2193),
    .Y(net2540));
 BUFx2_ASAP7_75t_R hold2541 (.A(net2231),
    .Y(net2541));
 BUFx2_ASAP7_75t_R hold2542 (.A(net2188),
    .Y(net2542));
 BUFx2_ASAP7_75t_R hold2543 (.A(net2235),
    .Y(net2543));
 BUFx2_ASAP7_75t_R hold2544 (.A(net2217),
    .Y(net2544));
 BUFx2_ASAP7_75t_R hold2545 (.A(net2233),
    .Y(net2545));
 BUFx2_ASAP7_75t_R hold2546 (.A(net2221),
    .Y(net2546));
 BUFx2_ASAP7_75t_R hold2547 (.A(net2209),
    .Y(net2547));
 BUFx2_ASAP7_75t_R hold2548 (.A(net2223),
    .Y(net2548));
 BUFx2_ASAP7_75t_R hold2549 (.A(net2205),
    .Y(net2549));
 BUFx2_ASAP7_75t_R hold2550 (.A(net2247),
    .Y(net2550));
 BUFx2_ASAP7_75t_R hold2551 (.A(_02722_),
    .Y(net2551));
 BUFx2_ASAP7_75t_R hold2552 (.A(net2186),
    .Y(net2552));
 BUFx2_ASAP7_75t_R hold2553 (.A(net2211),
    .Y(net2553));
 BUFx2_ASAP7_75t_R hold2554 (.A(net2237),
    .Y(net2554));
 BUFx2_ASAP7_75t_R hold2555 (.A(_02617_),
    .Y(net2555));
 BUFx2_ASAP7_75t_R hold2556 (.A(_02615_),
    .Y(net2556));
 BUFx2_ASAP7_75t_R hold2557 (.A(net2215),
    .Y(net2557));
 BUFx2_ASAP7_75t_R hold2558 (.A(net2227),
    .Y(net2558));
 BUFx2_ASAP7_75t_R hold2559 (.A(net2203),
    .Y(net2559));
 BUFx2_ASAP7_75t_R hold2560 (.A(net2239),
    .Y(net2560));
 BUFx2_ASAP7_75t_R hold2561 (.A(net2253),
    .Y(net2561));
 BUFx2_ASAP7_75t_R hold2562 (.A(net2219),
    .Y(net2562));
 BUFx2_ASAP7_75t_R hold2563 (.A(_02589_),
    .Y(net2563));
 BUFx2_ASAP7_75t_R hold2564 (.A(_00350_),
    .Y(net2564));
 BUFx2_ASAP7_75t_R hold2565 (.A(_00353_),
    .Y(net2565));
 BUFx2_ASAP7_75t_R hold2566 (.A(net2342),
    .Y(net2566));
 BUFx2_ASAP7_75t_R hold2567 (.A(_00092_),
    .Y(net2567));
 BUFx2_ASAP7_75t_R hold2568 (.A(_01299_),
    .Y(net2568));
 BUFx2_ASAP7_75t_R hold2569 (.A(_00221_),
    .Y(net2569));
 BUFx2_ASAP7_75t_R hold2570 (.A(_00669_),
    .Y(net2570));
 BUFx2_ASAP7_75t_R hold2571 (.A(_01959_),
    .Y(net2571));
 BUFx2_ASAP7_75t_R hold2572 (.A(net2467),
    .Y(net2572));
 BUFx2_ASAP7_75t_R hold2573 (.A(net2080),
    .Y(net2573));
 BUFx2_ASAP7_75t_R hold2574 (.A(net209),
    .Y(net2574));
 BUFx2_ASAP7_75t_R hold2575 (.A(net1971),
    .Y(net2575));
 BUFx2_ASAP7_75t_R hold2576 (.A(_01963_),
    .Y(net2576));
 BUFx2_ASAP7_75t_R hold2577 (.A(net1945),
    .Y(net2577));
 BUFx2_ASAP7_75t_R hold2578 (.A(net1950),
    .Y(net2578));
 BUFx2_ASAP7_75t_R hold2579 (.A(_00323_),
    .Y(net2579));
 BUFx2_ASAP7_75t_R hold2580 (.A(_01943_),
    .Y(net2580));
 BUFx2_ASAP7_75t_R hold2581 (.A(net2014),
    .Y(net2581));
 BUFx2_ASAP7_75t_R hold2582 (.A(net1973),
    .Y(net2582));
 BUFx2_ASAP7_75t_R hold2583 (.A(net2077),
    .Y(net2583));
 BUFx2_ASAP7_75t_R hold2584 (.A(net227),
    .Y(net2584));
 BUFx2_ASAP7_75t_R hold2585 (.A(net1977),
    .Y(net2585));
 BUFx2_ASAP7_75t_R hold2586 (.A(net1984),
    .Y(net2586));
 BUFx2_ASAP7_75t_R hold2587 (.A(net2065),
    .Y(net2587));
 BUFx2_ASAP7_75t_R hold2588 (.A(net1977),
    .Y(net2588));
 BUFx2_ASAP7_75t_R hold2589 (.A(net2065),
    .Y(net2589));
 BUFx2_ASAP7_75t_R hold2590 (.A(net176),
    .Y(net2590));
 BUFx2_ASAP7_75t_R hold2591 (.A(net2423),
    .Y(net2591));
 BUFx2_ASAP7_75t_R hold2592 (.A(net185),
    .Y(net2592));
 BUFx2_ASAP7_75t_R hold2593 (.A(net332),
    .Y(net2593));
 BUFx2_ASAP7_75t_R hold2594 (.A(_01988_),
    .Y(net2594));
 BUFx2_ASAP7_75t_R hold2595 (.A(net175),
    .Y(net2595));
 BUFx2_ASAP7_75t_R hold2596 (.A(net178),
    .Y(net2596));
 BUFx2_ASAP7_75t_R hold2597 (.A(net2422),
    .Y(net2597));
 BUFx2_ASAP7_75t_R hold2598 (.A(net163),
    .Y(net2598));
 BUFx2_ASAP7_75t_R hold2599 (.A(net1917),
    .Y(net2599));
 BUFx2_ASAP7_75t_R hold2600 (.A(net2417),
    .Y(net2600));
 BUFx2_ASAP7_75t_R hold2601 (.A(_01875_),
    .Y(net2601));
 BUFx2_ASAP7_75t_R hold2602 (.A(net2418),
    .Y(net2602));
 BUFx2_ASAP7_75t_R hold2603 (.A(net2426),
    .Y(net2603));
 BUFx2_ASAP7_75t_R hold2604 (.A(net2427),
    .Y(net2604));
 BUFx2_ASAP7_75t_R hold2605 (.A(net216),
    .Y(net2605));
 BUFx2_ASAP7_75t_R hold2606 (.A(net189),
    .Y(net2606));
 BUFx4_ASAP7_75t_R hold2607 (.A(_00910_),
    .Y(net2607));
 BUFx2_ASAP7_75t_R hold2608 (.A(_01940_),
    .Y(net2608));
 BUFx2_ASAP7_75t_R hold2609 (.A(net330),
    .Y(net2609));
 BUFx2_ASAP7_75t_R hold2610 (.A(net299),
    .Y(net2610));
 BUFx2_ASAP7_75t_R hold2611 (.A(net184),
    .Y(net2611));
 BUFx2_ASAP7_75t_R hold2612 (.A(_01957_),
    .Y(net2612));
 BUFx2_ASAP7_75t_R hold2613 (.A(net174),
    .Y(net2613));
 BUFx2_ASAP7_75t_R hold2614 (.A(net183),
    .Y(net2614));
 BUFx2_ASAP7_75t_R hold2615 (.A(net194),
    .Y(net2615));
 BUFx2_ASAP7_75t_R hold2616 (.A(net169),
    .Y(net2616));
 BUFx2_ASAP7_75t_R hold2617 (.A(net332),
    .Y(net2617));
 BUFx2_ASAP7_75t_R hold2618 (.A(_02593_),
    .Y(net2618));
 BUFx2_ASAP7_75t_R hold2619 (.A(_03875_),
    .Y(net2619));
 BUFx2_ASAP7_75t_R hold2620 (.A(net2207),
    .Y(net2620));
 BUFx2_ASAP7_75t_R hold2621 (.A(net2249),
    .Y(net2621));
 BUFx2_ASAP7_75t_R hold2622 (.A(_02556_),
    .Y(net2622));
 BUFx2_ASAP7_75t_R hold2623 (.A(_02610_),
    .Y(net2623));
 BUFx2_ASAP7_75t_R hold2624 (.A(net2243),
    .Y(net2624));
 BUFx2_ASAP7_75t_R hold2625 (.A(net2251),
    .Y(net2625));
 BUFx2_ASAP7_75t_R hold2626 (.A(_02611_),
    .Y(net2626));
 BUFx2_ASAP7_75t_R hold2627 (.A(net2245),
    .Y(net2627));
 BUFx2_ASAP7_75t_R hold2628 (.A(_02600_),
    .Y(net2628));
 BUFx2_ASAP7_75t_R hold2629 (.A(net2241),
    .Y(net2629));
 BUFx2_ASAP7_75t_R hold2630 (.A(_00279_),
    .Y(net2630));
 BUFx2_ASAP7_75t_R hold2631 (.A(_02004_),
    .Y(net2631));
 BUFx2_ASAP7_75t_R hold2632 (.A(_02576_),
    .Y(net2632));
 BUFx2_ASAP7_75t_R hold2633 (.A(net757),
    .Y(net2633));
 BUFx2_ASAP7_75t_R hold2634 (.A(net2313),
    .Y(net2634));
 BUFx2_ASAP7_75t_R hold2635 (.A(ring_in[0]),
    .Y(net2635));
 BUFx2_ASAP7_75t_R hold2636 (.A(ring_in[10]),
    .Y(net2636));
 BUFx2_ASAP7_75t_R hold2637 (.A(ring_in[6]),
    .Y(net2637));
 BUFx2_ASAP7_75t_R hold2638 (.A(ring_in[2]),
    .Y(net2638));
 BUFx2_ASAP7_75t_R hold2639 (.A(ring_in[1]),
    .Y(net2639));
 BUFx3_ASAP7_75t_SL input623 (.A(hdr_data[0]),
    .Y(net623));
 BUFx3_ASAP7_75t_SL input624 (.A(hdr_data[105]),
    .Y(net624));
 BUFx3_ASAP7_75t_SL input625 (.A(hdr_data[10]),
    .Y(net625));
 BUFx3_ASAP7_75t_SL input626 (.A(hdr_data[112]),
    .Y(net626));
 BUFx3_ASAP7_75t_SL input627 (.A(hdr_data[113]),
    .Y(net627));
 BUFx3_ASAP7_75t_SL input628 (.A(hdr_data[114]),
    .Y(net628));
 BUFx3_ASAP7_75t_SL input629 (.A(hdr_data[11]),
    .Y(net629));
 BUFx3_ASAP7_75t_SL input630 (.A(hdr_data[12]),
    .Y(net630));
 BUFx3_ASAP7_75t_SL input631 (.A(hdr_data[13]),
    .Y(net631));
 BUFx3_ASAP7_75t_SL input632 (.A(hdr_data[14]),
    .Y(net632));
 BUFx3_ASAP7_75t_SL input633 (.A(hdr_data[15]),
    .Y(net633));
 BUFx3_ASAP7_75t_SL input634 (.A(hdr_data[16]),
    .Y(net634));
 BUFx3_ASAP7_75t_SL input635 (.A(hdr_data[17]),
    .Y(net635));
 BUFx3_ASAP7_75t_SL input636 (.A(hdr_data[18]),
    .Y(net636));
 BUFx3_ASAP7_75t_SL input637 (.A(hdr_data[19]),
    .Y(net637));
 BUFx3_ASAP7_75t_SL input638 (.A(hdr_data[1]),
    .Y(net638));
 BUFx3_ASAP7_75t_SL input639 (.A(hdr_data[20]),
    .Y(net639));
 BUFx3_ASAP7_75t_SL input640 (.A(hdr_data[21]),
    .Y(net640));
 BUFx3_ASAP7_75t_SL input641 (.A(hdr_data[22]),
    .Y(net641));
 BUFx3_ASAP7_75t_SL input642 (.A(hdr_data[23]),
    .Y(net642));
 BUFx3_ASAP7_75t_SL input643 (.A(net2275),
    .Y(net643));
 BUFx3_ASAP7_75t_SL input644 (.A(net2277),
    .Y(net644));
 BUFx3_ASAP7_75t_SL input645 (.A(net2273),
    .Y(net645));
 BUFx3_ASAP7_75t_SL input646 (.A(hdr_data[27]),
    .Y(net646));
 BUFx3_ASAP7_75t_SL input647 (.A(hdr_data[28]),
    .Y(net647));
 BUFx3_ASAP7_75t_SL input648 (.A(hdr_data[29]),
    .Y(net648));
 BUFx3_ASAP7_75t_SL input649 (.A(hdr_data[2]),
    .Y(net649));
 BUFx3_ASAP7_75t_SL input650 (.A(hdr_data[30]),
    .Y(net650));
 BUFx3_ASAP7_75t_SL input651 (.A(net2265),
    .Y(net651));
 BUFx3_ASAP7_75t_SL input652 (.A(hdr_data[32]),
    .Y(net652));
 BUFx3_ASAP7_75t_SL input653 (.A(hdr_data[33]),
    .Y(net653));
 BUFx3_ASAP7_75t_SL input654 (.A(hdr_data[34]),
    .Y(net654));
 BUFx3_ASAP7_75t_SL input655 (.A(hdr_data[35]),
    .Y(net655));
 BUFx3_ASAP7_75t_SL input656 (.A(hdr_data[36]),
    .Y(net656));
 BUFx3_ASAP7_75t_SL input657 (.A(hdr_data[37]),
    .Y(net657));
 BUFx3_ASAP7_75t_SL input658 (.A(hdr_data[38]),
    .Y(net658));
 BUFx3_ASAP7_75t_SL input659 (.A(hdr_data[39]),
    .Y(net659));
 BUFx3_ASAP7_75t_SL input660 (.A(hdr_data[3]),
    .Y(net660));
 BUFx3_ASAP7_75t_SL input661 (.A(hdr_data[40]),
    .Y(net661));
 BUFx3_ASAP7_75t_SL input662 (.A(hdr_data[41]),
    .Y(net662));
 BUFx3_ASAP7_75t_SL input663 (.A(hdr_data[42]),
    .Y(net663));
 BUFx3_ASAP7_75t_SL input664 (.A(hdr_data[43]),
    .Y(net664));
 BUFx3_ASAP7_75t_SL input665 (.A(hdr_data[44]),
    .Y(net665));
 BUFx3_ASAP7_75t_SL input666 (.A(hdr_data[45]),
    .Y(net666));
 BUFx3_ASAP7_75t_SL input667 (.A(hdr_data[46]),
    .Y(net667));
 BUFx3_ASAP7_75t_SL input668 (.A(net2267),
    .Y(net668));
 BUFx3_ASAP7_75t_SL input669 (.A(net2257),
    .Y(net669));
 BUFx3_ASAP7_75t_SL input670 (.A(net2263),
    .Y(net670));
 BUFx3_ASAP7_75t_SL input671 (.A(hdr_data[4]),
    .Y(net671));
 BUFx3_ASAP7_75t_SL input672 (.A(net2261),
    .Y(net672));
 BUFx3_ASAP7_75t_SL input673 (.A(net2255),
    .Y(net673));
 BUFx3_ASAP7_75t_SL input674 (.A(hdr_data[52]),
    .Y(net674));
 BUFx3_ASAP7_75t_SL input675 (.A(hdr_data[53]),
    .Y(net675));
 BUFx3_ASAP7_75t_SL input676 (.A(hdr_data[54]),
    .Y(net676));
 BUFx3_ASAP7_75t_SL input677 (.A(net2259),
    .Y(net677));
 BUFx3_ASAP7_75t_SL input678 (.A(hdr_data[56]),
    .Y(net678));
 BUFx3_ASAP7_75t_SL input679 (.A(hdr_data[57]),
    .Y(net679));
 BUFx3_ASAP7_75t_SL input680 (.A(hdr_data[58]),
    .Y(net680));
 BUFx3_ASAP7_75t_SL input681 (.A(hdr_data[59]),
    .Y(net681));
 BUFx3_ASAP7_75t_SL input682 (.A(hdr_data[5]),
    .Y(net682));
 BUFx3_ASAP7_75t_SL input683 (.A(hdr_data[60]),
    .Y(net683));
 BUFx3_ASAP7_75t_SL input684 (.A(hdr_data[61]),
    .Y(net684));
 BUFx3_ASAP7_75t_SL input685 (.A(hdr_data[62]),
    .Y(net685));
 BUFx3_ASAP7_75t_SL input686 (.A(hdr_data[63]),
    .Y(net686));
 BUFx3_ASAP7_75t_SL input687 (.A(hdr_data[64]),
    .Y(net687));
 BUFx3_ASAP7_75t_SL input688 (.A(net2269),
    .Y(net688));
 BUFx3_ASAP7_75t_SL input689 (.A(hdr_data[66]),
    .Y(net689));
 BUFx3_ASAP7_75t_SL input690 (.A(hdr_data[67]),
    .Y(net690));
 BUFx3_ASAP7_75t_SL input691 (.A(hdr_data[68]),
    .Y(net691));
 BUFx3_ASAP7_75t_SL input692 (.A(hdr_data[69]),
    .Y(net692));
 BUFx3_ASAP7_75t_SL input693 (.A(hdr_data[6]),
    .Y(net693));
 BUFx3_ASAP7_75t_SL input694 (.A(hdr_data[70]),
    .Y(net694));
 BUFx3_ASAP7_75t_SL input695 (.A(net2271),
    .Y(net695));
 BUFx3_ASAP7_75t_SL input696 (.A(hdr_data[72]),
    .Y(net696));
 BUFx3_ASAP7_75t_SL input697 (.A(hdr_data[73]),
    .Y(net697));
 BUFx3_ASAP7_75t_SL input698 (.A(hdr_data[74]),
    .Y(net698));
 BUFx3_ASAP7_75t_SL input699 (.A(hdr_data[75]),
    .Y(net699));
 BUFx3_ASAP7_75t_SL input700 (.A(hdr_data[76]),
    .Y(net700));
 BUFx3_ASAP7_75t_SL input701 (.A(hdr_data[7]),
    .Y(net701));
 BUFx3_ASAP7_75t_SL input702 (.A(hdr_data[8]),
    .Y(net702));
 BUFx3_ASAP7_75t_SL input703 (.A(hdr_data[9]),
    .Y(net703));
 BUFx3_ASAP7_75t_SL input704 (.A(hdr_valid),
    .Y(net704));
 BUFx3_ASAP7_75t_SL input705 (.A(queue_sleep),
    .Y(net705));
 BUFx3_ASAP7_75t_SL input706 (.A(net2635),
    .Y(net706));
 BUFx3_ASAP7_75t_SL input707 (.A(net2636),
    .Y(net707));
 BUFx3_ASAP7_75t_SL input708 (.A(net2353),
    .Y(net708));
 BUFx3_ASAP7_75t_SL input709 (.A(net2374),
    .Y(net709));
 BUFx3_ASAP7_75t_SL input710 (.A(net2359),
    .Y(net710));
 BUFx3_ASAP7_75t_SL input711 (.A(net2370),
    .Y(net711));
 BUFx3_ASAP7_75t_SL input712 (.A(net2364),
    .Y(net712));
 BUFx3_ASAP7_75t_SL input713 (.A(net2357),
    .Y(net713));
 BUFx3_ASAP7_75t_SL input714 (.A(net2356),
    .Y(net714));
 BUFx3_ASAP7_75t_SL input715 (.A(net2354),
    .Y(net715));
 BUFx3_ASAP7_75t_SL input716 (.A(net2375),
    .Y(net716));
 BUFx3_ASAP7_75t_SL input717 (.A(net2639),
    .Y(net717));
 BUFx3_ASAP7_75t_SL input718 (.A(net2376),
    .Y(net718));
 BUFx3_ASAP7_75t_SL input719 (.A(net2369),
    .Y(net719));
 BUFx3_ASAP7_75t_SL input720 (.A(net2373),
    .Y(net720));
 BUFx3_ASAP7_75t_SL input721 (.A(net2361),
    .Y(net721));
 BUFx3_ASAP7_75t_SL input722 (.A(net2347),
    .Y(net722));
 BUFx3_ASAP7_75t_SL input723 (.A(net2381),
    .Y(net723));
 BUFx3_ASAP7_75t_SL input724 (.A(net2350),
    .Y(net724));
 BUFx3_ASAP7_75t_SL input725 (.A(net2348),
    .Y(net725));
 BUFx3_ASAP7_75t_SL input726 (.A(net2382),
    .Y(net726));
 BUFx3_ASAP7_75t_SL input727 (.A(net2346),
    .Y(net727));
 BUFx3_ASAP7_75t_SL input728 (.A(net2638),
    .Y(net728));
 BUFx3_ASAP7_75t_SL input729 (.A(net2383),
    .Y(net729));
 BUFx3_ASAP7_75t_SL input730 (.A(net2349),
    .Y(net730));
 BUFx3_ASAP7_75t_SL input731 (.A(ring_in[32]),
    .Y(net731));
 BUFx3_ASAP7_75t_SL input732 (.A(ring_in[33]),
    .Y(net732));
 BUFx3_ASAP7_75t_SL input733 (.A(ring_in[34]),
    .Y(net733));
 BUFx3_ASAP7_75t_SL input734 (.A(ring_in[35]),
    .Y(net734));
 BUFx3_ASAP7_75t_SL input735 (.A(ring_in[36]),
    .Y(net735));
 BUFx3_ASAP7_75t_SL input736 (.A(ring_in[37]),
    .Y(net736));
 BUFx3_ASAP7_75t_SL input737 (.A(ring_in[38]),
    .Y(net737));
 BUFx3_ASAP7_75t_SL input738 (.A(ring_in[39]),
    .Y(net738));
 BUFx3_ASAP7_75t_SL input739 (.A(net2393),
    .Y(net739));
 BUFx3_ASAP7_75t_SL input740 (.A(ring_in[40]),
    .Y(net740));
 BUFx3_ASAP7_75t_SL input741 (.A(ring_in[41]),
    .Y(net741));
 BUFx3_ASAP7_75t_SL input742 (.A(ring_in[42]),
    .Y(net742));
 BUFx3_ASAP7_75t_SL input743 (.A(ring_in[43]),
    .Y(net743));
 BUFx3_ASAP7_75t_SL input744 (.A(ring_in[44]),
    .Y(net744));
 BUFx3_ASAP7_75t_SL input745 (.A(ring_in[45]),
    .Y(net745));
 BUFx3_ASAP7_75t_SL input746 (.A(ring_in[46]),
    .Y(net746));
 BUFx3_ASAP7_75t_SL input747 (.A(ring_in[47]),
    .Y(net747));
 BUFx3_ASAP7_75t_SL input748 (.A(net2391),
    .Y(net748));
 BUFx3_ASAP7_75t_SL input749 (.A(net2394),
    .Y(net749));
 BUFx3_ASAP7_75t_SL input750 (.A(net2637),
    .Y(net750));
 BUFx3_ASAP7_75t_SL input751 (.A(net2390),
    .Y(net751));
 BUFx3_ASAP7_75t_SL input752 (.A(net2388),
    .Y(net752));
 BUFx3_ASAP7_75t_SL input753 (.A(net2385),
    .Y(net753));
 BUFx3_ASAP7_75t_SL input754 (.A(ring_rst_n),
    .Y(net754));
 BUFx3_ASAP7_75t_SL input755 (.A(rst_n),
    .Y(net755));
 BUFx3_ASAP7_75t_SL input756 (.A(scan_en),
    .Y(net756));
 BUFx3_ASAP7_75t_SL input757 (.A(slice0_ready),
    .Y(net757));
 BUFx3_ASAP7_75t_SL input758 (.A(net2341),
    .Y(net758));
 BUFx3_ASAP7_75t_SL input759 (.A(net2566),
    .Y(net759));
 BUFx3_ASAP7_75t_SL input760 (.A(net2343),
    .Y(net760));
 BUFx3_ASAP7_75t_SL load_slew1845 (.A(net1875),
    .Y(net1845));
 BUFx4_ASAP7_75t_R load_slew1846 (.A(scan_in[1]),
    .Y(net1846));
 BUFx2_ASAP7_75t_R load_slew1847 (.A(_00345_),
    .Y(net1847));
 BUFx4_ASAP7_75t_R load_slew1848 (.A(_01206_),
    .Y(net1848));
 BUFx6f_ASAP7_75t_SL load_slew1849 (.A(_00946_),
    .Y(net1849));
 BUFx2_ASAP7_75t_R load_slew1850 (.A(net1849),
    .Y(net1850));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_0 (.A(clknet_2_0__f__01838_),
    .Y(memory_clock_0));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_1 (.A(clknet_2_1__f__01838_),
    .Y(memory_clock_1));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_2 (.A(clknet_2_3__f__01838_),
    .Y(memory_clock_2));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_3 (.A(clknet_2_2__f__01838_),
    .Y(memory_clock_3));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_4 (.A(clknet_2_1__f__01838_),
    .Y(memory_clock_4));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_5 (.A(clknet_2_1__f__01838_),
    .Y(memory_clock_5));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_6 (.A(clknet_2_2__f__01838_),
    .Y(memory_clock_6));
 BUFx12f_ASAP7_75t_L memory_clock_buffer_7 (.A(clknet_2_1__f__01838_),
    .Y(memory_clock_7));
 BUFx3_ASAP7_75t_SL output1000 (.A(net1000),
    .Y(slice1_data[54]));
 BUFx3_ASAP7_75t_SL output1001 (.A(net1001),
    .Y(slice1_data[55]));
 BUFx3_ASAP7_75t_SL output1002 (.A(net1002),
    .Y(slice1_data[56]));
 BUFx3_ASAP7_75t_SL output1003 (.A(net1003),
    .Y(slice1_data[57]));
 BUFx3_ASAP7_75t_SL output1004 (.A(net1004),
    .Y(slice1_data[58]));
 BUFx3_ASAP7_75t_SL output1005 (.A(net1005),
    .Y(slice1_data[59]));
 BUFx3_ASAP7_75t_SL output1006 (.A(net1006),
    .Y(slice1_data[5]));
 BUFx3_ASAP7_75t_SL output1007 (.A(net1007),
    .Y(slice1_data[60]));
 BUFx3_ASAP7_75t_SL output1008 (.A(net1008),
    .Y(slice1_data[61]));
 BUFx3_ASAP7_75t_SL output1009 (.A(net1009),
    .Y(slice1_data[62]));
 BUFx3_ASAP7_75t_SL output1010 (.A(net1010),
    .Y(slice1_data[63]));
 BUFx3_ASAP7_75t_SL output1011 (.A(net1011),
    .Y(slice1_data[64]));
 BUFx3_ASAP7_75t_SL output1012 (.A(net1012),
    .Y(slice1_data[65]));
 BUFx3_ASAP7_75t_SL output1013 (.A(net1013),
    .Y(slice1_data[66]));
 BUFx3_ASAP7_75t_SL output1014 (.A(net1014),
    .Y(slice1_data[67]));
 BUFx3_ASAP7_75t_SL output1015 (.A(net1015),
    .Y(slice1_data[68]));
 BUFx3_ASAP7_75t_SL output1016 (.A(net1016),
    .Y(slice1_data[69]));
 BUFx3_ASAP7_75t_SL output1017 (.A(net1017),
    .Y(slice1_data[6]));
 BUFx3_ASAP7_75t_SL output1018 (.A(net1018),
    .Y(slice1_data[70]));
 BUFx3_ASAP7_75t_SL output1019 (.A(net1019),
    .Y(slice1_data[71]));
 BUFx3_ASAP7_75t_SL output1020 (.A(net1020),
    .Y(slice1_data[72]));
 BUFx3_ASAP7_75t_SL output1021 (.A(net1021),
    .Y(slice1_data[73]));
 BUFx3_ASAP7_75t_SL output1022 (.A(net1022),
    .Y(slice1_data[74]));
 BUFx3_ASAP7_75t_SL output1023 (.A(net1023),
    .Y(slice1_data[75]));
 BUFx3_ASAP7_75t_SL output1024 (.A(net1024),
    .Y(slice1_data[76]));
 BUFx3_ASAP7_75t_SL output1025 (.A(net1025),
    .Y(slice1_data[77]));
 BUFx3_ASAP7_75t_SL output1026 (.A(net1026),
    .Y(slice1_data[78]));
 BUFx3_ASAP7_75t_SL output1027 (.A(net1027),
    .Y(slice1_data[79]));
 BUFx3_ASAP7_75t_SL output1028 (.A(net1028),
    .Y(slice1_data[7]));
 BUFx3_ASAP7_75t_SL output1029 (.A(net1029),
    .Y(slice1_data[80]));
 BUFx3_ASAP7_75t_SL output1030 (.A(net1030),
    .Y(slice1_data[81]));
 BUFx3_ASAP7_75t_SL output1031 (.A(net1031),
    .Y(slice1_data[82]));
 BUFx3_ASAP7_75t_SL output1032 (.A(net1032),
    .Y(slice1_data[83]));
 BUFx3_ASAP7_75t_SL output1033 (.A(net1033),
    .Y(slice1_data[84]));
 BUFx3_ASAP7_75t_SL output1034 (.A(net1034),
    .Y(slice1_data[85]));
 BUFx3_ASAP7_75t_SL output1035 (.A(net1035),
    .Y(slice1_data[86]));
 BUFx3_ASAP7_75t_SL output1036 (.A(net1036),
    .Y(slice1_data[87]));
 BUFx3_ASAP7_75t_SL output1037 (.A(net1037),
    .Y(slice1_data[88]));
 BUFx3_ASAP7_75t_SL output1038 (.A(net1038),
    .Y(slice1_data[89]));
 BUFx3_ASAP7_75t_SL output1039 (.A(net1039),
    .Y(slice1_data[8]));
 BUFx3_ASAP7_75t_SL output1040 (.A(net1040),
    .Y(slice1_data[90]));
 BUFx3_ASAP7_75t_SL output1041 (.A(net1041),
    .Y(slice1_data[91]));
 BUFx3_ASAP7_75t_SL output1042 (.A(net1042),
    .Y(slice1_data[92]));
 BUFx3_ASAP7_75t_SL output1043 (.A(net1043),
    .Y(slice1_data[93]));
 BUFx3_ASAP7_75t_SL output1044 (.A(net1044),
    .Y(slice1_data[94]));
 BUFx3_ASAP7_75t_SL output1045 (.A(net1045),
    .Y(slice1_data[95]));
 BUFx3_ASAP7_75t_SL output1046 (.A(net1046),
    .Y(slice1_data[96]));
 BUFx3_ASAP7_75t_SL output1047 (.A(net1047),
    .Y(slice1_data[97]));
 BUFx3_ASAP7_75t_SL output1048 (.A(net1048),
    .Y(slice1_data[98]));
 BUFx3_ASAP7_75t_SL output1049 (.A(net1049),
    .Y(slice1_data[99]));
 BUFx3_ASAP7_75t_SL output1050 (.A(net1050),
    .Y(slice1_data[9]));
 BUFx3_ASAP7_75t_SL output1051 (.A(net1051),
    .Y(slice1_valid));
 BUFx3_ASAP7_75t_SL output1052 (.A(net1052),
    .Y(slice2_data[0]));
 BUFx3_ASAP7_75t_SL output1053 (.A(net1053),
    .Y(slice2_data[100]));
 BUFx3_ASAP7_75t_SL output1054 (.A(net1054),
    .Y(slice2_data[101]));
 BUFx3_ASAP7_75t_SL output1055 (.A(net1055),
    .Y(slice2_data[102]));
 BUFx3_ASAP7_75t_SL output1056 (.A(net1056),
    .Y(slice2_data[103]));
 BUFx3_ASAP7_75t_SL output1057 (.A(net1057),
    .Y(slice2_data[104]));
 BUFx3_ASAP7_75t_SL output1058 (.A(net1058),
    .Y(slice2_data[105]));
 BUFx3_ASAP7_75t_SL output1059 (.A(net1059),
    .Y(slice2_data[106]));
 BUFx3_ASAP7_75t_SL output1060 (.A(net1060),
    .Y(slice2_data[107]));
 BUFx3_ASAP7_75t_SL output1061 (.A(net1061),
    .Y(slice2_data[108]));
 BUFx3_ASAP7_75t_SL output1062 (.A(net1062),
    .Y(slice2_data[109]));
 BUFx3_ASAP7_75t_SL output1063 (.A(net1063),
    .Y(slice2_data[10]));
 BUFx3_ASAP7_75t_SL output1064 (.A(net1064),
    .Y(slice2_data[110]));
 BUFx3_ASAP7_75t_SL output1065 (.A(net1065),
    .Y(slice2_data[111]));
 BUFx3_ASAP7_75t_SL output1066 (.A(net1066),
    .Y(slice2_data[112]));
 BUFx3_ASAP7_75t_SL output1067 (.A(net1067),
    .Y(slice2_data[113]));
 BUFx3_ASAP7_75t_SL output1068 (.A(net1068),
    .Y(slice2_data[114]));
 BUFx3_ASAP7_75t_SL output1069 (.A(net1069),
    .Y(slice2_data[115]));
 BUFx3_ASAP7_75t_SL output1070 (.A(net1070),
    .Y(slice2_data[11]));
 BUFx3_ASAP7_75t_SL output1071 (.A(net1071),
    .Y(slice2_data[12]));
 BUFx3_ASAP7_75t_SL output1072 (.A(net1072),
    .Y(slice2_data[13]));
 BUFx3_ASAP7_75t_SL output1073 (.A(net1073),
    .Y(slice2_data[14]));
 BUFx3_ASAP7_75t_SL output1074 (.A(net1074),
    .Y(slice2_data[15]));
 BUFx3_ASAP7_75t_SL output1075 (.A(net1075),
    .Y(slice2_data[16]));
 BUFx3_ASAP7_75t_SL output1076 (.A(net1076),
    .Y(slice2_data[17]));
 BUFx3_ASAP7_75t_SL output1077 (.A(net1077),
    .Y(slice2_data[18]));
 BUFx3_ASAP7_75t_SL output1078 (.A(net1078),
    .Y(slice2_data[19]));
 BUFx3_ASAP7_75t_SL output1079 (.A(net1079),
    .Y(slice2_data[1]));
 BUFx3_ASAP7_75t_SL output1080 (.A(net1080),
    .Y(slice2_data[20]));
 BUFx3_ASAP7_75t_SL output1081 (.A(net1081),
    .Y(slice2_data[21]));
 BUFx3_ASAP7_75t_SL output1082 (.A(net1082),
    .Y(slice2_data[22]));
 BUFx3_ASAP7_75t_SL output1083 (.A(net1083),
    .Y(slice2_data[23]));
 BUFx3_ASAP7_75t_SL output1084 (.A(net1084),
    .Y(slice2_data[24]));
 BUFx3_ASAP7_75t_SL output1085 (.A(net1085),
    .Y(slice2_data[25]));
 BUFx3_ASAP7_75t_SL output1086 (.A(net1086),
    .Y(slice2_data[26]));
 BUFx3_ASAP7_75t_SL output1087 (.A(net1087),
    .Y(slice2_data[27]));
 BUFx3_ASAP7_75t_SL output1088 (.A(net1088),
    .Y(slice2_data[28]));
 BUFx3_ASAP7_75t_SL output1089 (.A(net1089),
    .Y(slice2_data[29]));
 BUFx3_ASAP7_75t_SL output1090 (.A(net1090),
    .Y(slice2_data[2]));
 BUFx3_ASAP7_75t_SL output1091 (.A(net1091),
    .Y(slice2_data[30]));
 BUFx3_ASAP7_75t_SL output1092 (.A(net1092),
    .Y(slice2_data[31]));
 BUFx3_ASAP7_75t_SL output1093 (.A(net1093),
    .Y(slice2_data[32]));
 BUFx3_ASAP7_75t_SL output1094 (.A(net1094),
    .Y(slice2_data[33]));
 BUFx3_ASAP7_75t_SL output1095 (.A(net1095),
    .Y(slice2_data[34]));
 BUFx3_ASAP7_75t_SL output1096 (.A(net1096),
    .Y(slice2_data[35]));
 BUFx3_ASAP7_75t_SL output1097 (.A(net1097),
    .Y(slice2_data[36]));
 BUFx3_ASAP7_75t_SL output1098 (.A(net1098),
    .Y(slice2_data[37]));
 BUFx3_ASAP7_75t_SL output1099 (.A(net1099),
    .Y(slice2_data[38]));
 BUFx3_ASAP7_75t_SL output1100 (.A(net1100),
    .Y(slice2_data[39]));
 BUFx3_ASAP7_75t_SL output1101 (.A(net1101),
    .Y(slice2_data[3]));
 BUFx3_ASAP7_75t_SL output1102 (.A(net1102),
    .Y(slice2_data[40]));
 BUFx3_ASAP7_75t_SL output1103 (.A(net1103),
    .Y(slice2_data[41]));
 BUFx3_ASAP7_75t_SL output1104 (.A(net1104),
    .Y(slice2_data[42]));
 BUFx3_ASAP7_75t_SL output1105 (.A(net1105),
    .Y(slice2_data[43]));
 BUFx3_ASAP7_75t_SL output1106 (.A(net1106),
    .Y(slice2_data[44]));
 BUFx3_ASAP7_75t_SL output1107 (.A(net1107),
    .Y(slice2_data[45]));
 BUFx3_ASAP7_75t_SL output1108 (.A(net1108),
    .Y(slice2_data[46]));
 BUFx3_ASAP7_75t_SL output1109 (.A(net1109),
    .Y(slice2_data[47]));
 BUFx3_ASAP7_75t_SL output1110 (.A(net1110),
    .Y(slice2_data[48]));
 BUFx3_ASAP7_75t_SL output1111 (.A(net1111),
    .Y(slice2_data[49]));
 BUFx3_ASAP7_75t_SL output1112 (.A(net1112),
    .Y(slice2_data[4]));
 BUFx3_ASAP7_75t_SL output1113 (.A(net1113),
    .Y(slice2_data[50]));
 BUFx3_ASAP7_75t_SL output1114 (.A(net1114),
    .Y(slice2_data[51]));
 BUFx3_ASAP7_75t_SL output1115 (.A(net1115),
    .Y(slice2_data[52]));
 BUFx3_ASAP7_75t_SL output1116 (.A(net1116),
    .Y(slice2_data[53]));
 BUFx3_ASAP7_75t_SL output1117 (.A(net1117),
    .Y(slice2_data[54]));
 BUFx3_ASAP7_75t_SL output1118 (.A(net1118),
    .Y(slice2_data[55]));
 BUFx3_ASAP7_75t_SL output1119 (.A(net1119),
    .Y(slice2_data[56]));
 BUFx3_ASAP7_75t_SL output1120 (.A(net1120),
    .Y(slice2_data[57]));
 BUFx3_ASAP7_75t_SL output1121 (.A(net1121),
    .Y(slice2_data[58]));
 BUFx3_ASAP7_75t_SL output1122 (.A(net1122),
    .Y(slice2_data[59]));
 BUFx3_ASAP7_75t_SL output1123 (.A(net1123),
    .Y(slice2_data[5]));
 BUFx3_ASAP7_75t_SL output1124 (.A(net1124),
    .Y(slice2_data[60]));
 BUFx3_ASAP7_75t_SL output1125 (.A(net1125),
    .Y(slice2_data[61]));
 BUFx3_ASAP7_75t_SL output1126 (.A(net1126),
    .Y(slice2_data[62]));
 BUFx3_ASAP7_75t_SL output1127 (.A(net1127),
    .Y(slice2_data[63]));
 BUFx3_ASAP7_75t_SL output1128 (.A(net1128),
    .Y(slice2_data[64]));
 BUFx3_ASAP7_75t_SL output1129 (.A(net1129),
    .Y(slice2_data[65]));
 BUFx3_ASAP7_75t_SL output1130 (.A(net1130),
    .Y(slice2_data[66]));
 BUFx3_ASAP7_75t_SL output1131 (.A(net1131),
    .Y(slice2_data[67]));
 BUFx3_ASAP7_75t_SL output1132 (.A(net1132),
    .Y(slice2_data[68]));
 BUFx3_ASAP7_75t_SL output1133 (.A(net1133),
    .Y(slice2_data[69]));
 BUFx3_ASAP7_75t_SL output1134 (.A(net1134),
    .Y(slice2_data[6]));
 BUFx3_ASAP7_75t_SL output1135 (.A(net1135),
    .Y(slice2_data[70]));
 BUFx3_ASAP7_75t_SL output1136 (.A(net1136),
    .Y(slice2_data[71]));
 BUFx3_ASAP7_75t_SL output1137 (.A(net1137),
    .Y(slice2_data[72]));
 BUFx3_ASAP7_75t_SL output1138 (.A(net1138),
    .Y(slice2_data[73]));
 BUFx3_ASAP7_75t_SL output1139 (.A(net1139),
    .Y(slice2_data[74]));
 BUFx3_ASAP7_75t_SL output1140 (.A(net1140),
    .Y(slice2_data[75]));
 BUFx3_ASAP7_75t_SL output1141 (.A(net1141),
    .Y(slice2_data[76]));
 BUFx3_ASAP7_75t_SL output1142 (.A(net1142),
    .Y(slice2_data[77]));
 BUFx3_ASAP7_75t_SL output1143 (.A(net1143),
    .Y(slice2_data[78]));
 BUFx3_ASAP7_75t_SL output1144 (.A(net1144),
    .Y(slice2_data[79]));
 BUFx3_ASAP7_75t_SL output1145 (.A(net1145),
    .Y(slice2_data[7]));
 BUFx3_ASAP7_75t_SL output1146 (.A(net1146),
    .Y(slice2_data[80]));
 BUFx3_ASAP7_75t_SL output1147 (.A(net1147),
    .Y(slice2_data[81]));
 BUFx3_ASAP7_75t_SL output1148 (.A(net1148),
    .Y(slice2_data[82]));
 BUFx3_ASAP7_75t_SL output1149 (.A(net1149),
    .Y(slice2_data[83]));
 BUFx3_ASAP7_75t_SL output1150 (.A(net1150),
    .Y(slice2_data[84]));
 BUFx3_ASAP7_75t_SL output1151 (.A(net1151),
    .Y(slice2_data[85]));
 BUFx3_ASAP7_75t_SL output1152 (.A(net1152),
    .Y(slice2_data[86]));
 BUFx3_ASAP7_75t_SL output1153 (.A(net1153),
    .Y(slice2_data[87]));
 BUFx3_ASAP7_75t_SL output1154 (.A(net1154),
    .Y(slice2_data[88]));
 BUFx3_ASAP7_75t_SL output1155 (.A(net1155),
    .Y(slice2_data[89]));
 BUFx3_ASAP7_75t_SL output1156 (.A(net1156),
    .Y(slice2_data[8]));
 BUFx3_ASAP7_75t_SL output1157 (.A(net1157),
    .Y(slice2_data[90]));
 BUFx3_ASAP7_75t_SL output1158 (.A(net1158),
    .Y(slice2_data[91]));
 BUFx3_ASAP7_75t_SL output1159 (.A(net1159),
    .Y(slice2_data[92]));
 BUFx3_ASAP7_75t_SL output1160 (.A(net1160),
    .Y(slice2_data[93]));
 BUFx3_ASAP7_75t_SL output1161 (.A(net1161),
    .Y(slice2_data[94]));
 BUFx3_ASAP7_75t_SL output1162 (.A(net1162),
    .Y(slice2_data[95]));
 BUFx3_ASAP7_75t_SL output1163 (.A(net1163),
    .Y(slice2_data[96]));
 BUFx3_ASAP7_75t_SL output1164 (.A(net1164),
    .Y(slice2_data[97]));
 BUFx3_ASAP7_75t_SL output1165 (.A(net1165),
    .Y(slice2_data[98]));
 BUFx3_ASAP7_75t_SL output1166 (.A(net1166),
    .Y(slice2_data[99]));
 BUFx3_ASAP7_75t_SL output1167 (.A(net1167),
    .Y(slice2_data[9]));
 BUFx3_ASAP7_75t_SL output1168 (.A(net1168),
    .Y(slice2_valid));
 BUFx3_ASAP7_75t_SL output1169 (.A(net1169),
    .Y(slice3_data[0]));
 BUFx3_ASAP7_75t_SL output1170 (.A(net1170),
    .Y(slice3_data[100]));
 BUFx3_ASAP7_75t_SL output1171 (.A(net1171),
    .Y(slice3_data[101]));
 BUFx3_ASAP7_75t_SL output1172 (.A(net1172),
    .Y(slice3_data[102]));
 BUFx3_ASAP7_75t_SL output1173 (.A(net1173),
    .Y(slice3_data[103]));
 BUFx3_ASAP7_75t_SL output1174 (.A(net1174),
    .Y(slice3_data[104]));
 BUFx3_ASAP7_75t_SL output1175 (.A(net1175),
    .Y(slice3_data[105]));
 BUFx3_ASAP7_75t_SL output1176 (.A(net1176),
    .Y(slice3_data[106]));
 BUFx3_ASAP7_75t_SL output1177 (.A(net1177),
    .Y(slice3_data[107]));
 BUFx3_ASAP7_75t_SL output1178 (.A(net1178),
    .Y(slice3_data[108]));
 BUFx3_ASAP7_75t_SL output1179 (.A(net1179),
    .Y(slice3_data[109]));
 BUFx3_ASAP7_75t_SL output1180 (.A(net1180),
    .Y(slice3_data[10]));
 BUFx3_ASAP7_75t_SL output1181 (.A(net1181),
    .Y(slice3_data[110]));
 BUFx3_ASAP7_75t_SL output1182 (.A(net1182),
    .Y(slice3_data[111]));
 BUFx3_ASAP7_75t_SL output1183 (.A(net1183),
    .Y(slice3_data[112]));
 BUFx3_ASAP7_75t_SL output1184 (.A(net1184),
    .Y(slice3_data[113]));
 BUFx3_ASAP7_75t_SL output1185 (.A(net1185),
    .Y(slice3_data[114]));
 BUFx3_ASAP7_75t_SL output1186 (.A(net1186),
    .Y(slice3_data[115]));
 BUFx3_ASAP7_75t_SL output1187 (.A(net1187),
    .Y(slice3_data[11]));
 BUFx3_ASAP7_75t_SL output1188 (.A(net1188),
    .Y(slice3_data[12]));
 BUFx3_ASAP7_75t_SL output1189 (.A(net1189),
    .Y(slice3_data[13]));
 BUFx3_ASAP7_75t_SL output1190 (.A(net1190),
    .Y(slice3_data[14]));
 BUFx3_ASAP7_75t_SL output1191 (.A(net1191),
    .Y(slice3_data[15]));
 BUFx3_ASAP7_75t_SL output1192 (.A(net1192),
    .Y(slice3_data[16]));
 BUFx3_ASAP7_75t_SL output1193 (.A(net1193),
    .Y(slice3_data[17]));
 BUFx3_ASAP7_75t_SL output1194 (.A(net1194),
    .Y(slice3_data[18]));
 BUFx3_ASAP7_75t_SL output1195 (.A(net1195),
    .Y(slice3_data[19]));
 BUFx3_ASAP7_75t_SL output1196 (.A(net1196),
    .Y(slice3_data[1]));
 BUFx3_ASAP7_75t_SL output1197 (.A(net1197),
    .Y(slice3_data[20]));
 BUFx3_ASAP7_75t_SL output1198 (.A(net1198),
    .Y(slice3_data[21]));
 BUFx3_ASAP7_75t_SL output1199 (.A(net1199),
    .Y(slice3_data[22]));
 BUFx3_ASAP7_75t_SL output1200 (.A(net1200),
    .Y(slice3_data[23]));
 BUFx3_ASAP7_75t_SL output1201 (.A(net1201),
    .Y(slice3_data[24]));
 BUFx3_ASAP7_75t_SL output1202 (.A(net1202),
    .Y(slice3_data[25]));
 BUFx3_ASAP7_75t_SL output1203 (.A(net1203),
    .Y(slice3_data[26]));
 BUFx3_ASAP7_75t_SL output1204 (.A(net1204),
    .Y(slice3_data[27]));
 BUFx3_ASAP7_75t_SL output1205 (.A(net1205),
    .Y(slice3_data[28]));
 BUFx3_ASAP7_75t_SL output1206 (.A(net1206),
    .Y(slice3_data[29]));
 BUFx3_ASAP7_75t_SL output1207 (.A(net1207),
    .Y(slice3_data[2]));
 BUFx3_ASAP7_75t_SL output1208 (.A(net1208),
    .Y(slice3_data[30]));
 BUFx3_ASAP7_75t_SL output1209 (.A(net1209),
    .Y(slice3_data[31]));
 BUFx3_ASAP7_75t_SL output1210 (.A(net1210),
    .Y(slice3_data[32]));
 BUFx3_ASAP7_75t_SL output1211 (.A(net1211),
    .Y(slice3_data[33]));
 BUFx3_ASAP7_75t_SL output1212 (.A(net1212),
    .Y(slice3_data[34]));
 BUFx3_ASAP7_75t_SL output1213 (.A(net1213),
    .Y(slice3_data[35]));
 BUFx3_ASAP7_75t_SL output1214 (.A(net1214),
    .Y(slice3_data[36]));
 BUFx3_ASAP7_75t_SL output1215 (.A(net1215),
    .Y(slice3_data[37]));
 BUFx3_ASAP7_75t_SL output1216 (.A(net1216),
    .Y(slice3_data[38]));
 BUFx3_ASAP7_75t_SL output1217 (.A(net1217),
    .Y(slice3_data[39]));
 BUFx3_ASAP7_75t_SL output1218 (.A(net1218),
    .Y(slice3_data[3]));
 BUFx3_ASAP7_75t_SL output1219 (.A(net1219),
    .Y(slice3_data[40]));
 BUFx3_ASAP7_75t_SL output1220 (.A(net1220),
    .Y(slice3_data[41]));
 BUFx3_ASAP7_75t_SL output1221 (.A(net1221),
    .Y(slice3_data[42]));
 BUFx3_ASAP7_75t_SL output1222 (.A(net1222),
    .Y(slice3_data[43]));
 BUFx3_ASAP7_75t_SL output1223 (.A(net1223),
    .Y(slice3_data[44]));
 BUFx3_ASAP7_75t_SL output1224 (.A(net1224),
    .Y(slice3_data[45]));
 BUFx3_ASAP7_75t_SL output1225 (.A(net1225),
    .Y(slice3_data[46]));
 BUFx3_ASAP7_75t_SL output1226 (.A(net1226),
    .Y(slice3_data[47]));
 BUFx3_ASAP7_75t_SL output1227 (.A(net1227),
    .Y(slice3_data[48]));
 BUFx3_ASAP7_75t_SL output1228 (.A(net1228),
    .Y(slice3_data[49]));
 BUFx3_ASAP7_75t_SL output1229 (.A(net1229),
    .Y(slice3_data[4]));
 BUFx3_ASAP7_75t_SL output1230 (.A(net1230),
    .Y(slice3_data[50]));
 BUFx3_ASAP7_75t_SL output1231 (.A(net1231),
    .Y(slice3_data[51]));
 BUFx3_ASAP7_75t_SL output1232 (.A(net1232),
    .Y(slice3_data[52]));
 BUFx3_ASAP7_75t_SL output1233 (.A(net1233),
    .Y(slice3_data[53]));
 BUFx3_ASAP7_75t_SL output1234 (.A(net1234),
    .Y(slice3_data[54]));
 BUFx3_ASAP7_75t_SL output1235 (.A(net1235),
    .Y(slice3_data[55]));
 BUFx3_ASAP7_75t_SL output1236 (.A(net1236),
    .Y(slice3_data[56]));
 BUFx3_ASAP7_75t_SL output1237 (.A(net1237),
    .Y(slice3_data[57]));
 BUFx3_ASAP7_75t_SL output1238 (.A(net1238),
    .Y(slice3_data[58]));
 BUFx3_ASAP7_75t_SL output1239 (.A(net1239),
    .Y(slice3_data[59]));
 BUFx3_ASAP7_75t_SL output1240 (.A(net1240),
    .Y(slice3_data[5]));
 BUFx3_ASAP7_75t_SL output1241 (.A(net1241),
    .Y(slice3_data[60]));
 BUFx3_ASAP7_75t_SL output1242 (.A(net1242),
    .Y(slice3_data[61]));
 BUFx3_ASAP7_75t_SL output1243 (.A(net1243),
    .Y(slice3_data[62]));
 BUFx3_ASAP7_75t_SL output1244 (.A(net1244),
    .Y(slice3_data[63]));
 BUFx3_ASAP7_75t_SL output1245 (.A(net1245),
    .Y(slice3_data[64]));
 BUFx3_ASAP7_75t_SL output1246 (.A(net1246),
    .Y(slice3_data[65]));
 BUFx3_ASAP7_75t_SL output1247 (.A(net1247),
    .Y(slice3_data[66]));
 BUFx3_ASAP7_75t_SL output1248 (.A(net1248),
    .Y(slice3_data[67]));
 BUFx3_ASAP7_75t_SL output1249 (.A(net1249),
    .Y(slice3_data[68]));
 BUFx3_ASAP7_75t_SL output1250 (.A(net1250),
    .Y(slice3_data[69]));
 BUFx3_ASAP7_75t_SL output1251 (.A(net1251),
    .Y(slice3_data[6]));
 BUFx3_ASAP7_75t_SL output1252 (.A(net1252),
    .Y(slice3_data[70]));
 BUFx3_ASAP7_75t_SL output1253 (.A(net1253),
    .Y(slice3_data[71]));
 BUFx3_ASAP7_75t_SL output1254 (.A(net1254),
    .Y(slice3_data[72]));
 BUFx3_ASAP7_75t_SL output1255 (.A(net1255),
    .Y(slice3_data[73]));
 BUFx3_ASAP7_75t_SL output1256 (.A(net1256),
    .Y(slice3_data[74]));
 BUFx3_ASAP7_75t_SL output1257 (.A(net1257),
    .Y(slice3_data[75]));
 BUFx3_ASAP7_75t_SL output1258 (.A(net1258),
    .Y(slice3_data[76]));
 BUFx3_ASAP7_75t_SL output1259 (.A(net1259),
    .Y(slice3_data[77]));
 BUFx3_ASAP7_75t_SL output1260 (.A(net1260),
    .Y(slice3_data[78]));
 BUFx3_ASAP7_75t_SL output1261 (.A(net1261),
    .Y(slice3_data[79]));
 BUFx3_ASAP7_75t_SL output1262 (.A(net1262),
    .Y(slice3_data[7]));
 BUFx3_ASAP7_75t_SL output1263 (.A(net1263),
    .Y(slice3_data[80]));
 BUFx3_ASAP7_75t_SL output1264 (.A(net1264),
    .Y(slice3_data[81]));
 BUFx3_ASAP7_75t_SL output1265 (.A(net1265),
    .Y(slice3_data[82]));
 BUFx3_ASAP7_75t_SL output1266 (.A(net1266),
    .Y(slice3_data[83]));
 BUFx3_ASAP7_75t_SL output1267 (.A(net1267),
    .Y(slice3_data[84]));
 BUFx3_ASAP7_75t_SL output1268 (.A(net1268),
    .Y(slice3_data[85]));
 BUFx3_ASAP7_75t_SL output1269 (.A(net1269),
    .Y(slice3_data[86]));
 BUFx3_ASAP7_75t_SL output1270 (.A(net1270),
    .Y(slice3_data[87]));
 BUFx3_ASAP7_75t_SL output1271 (.A(net1271),
    .Y(slice3_data[88]));
 BUFx3_ASAP7_75t_SL output1272 (.A(net1272),
    .Y(slice3_data[89]));
 BUFx3_ASAP7_75t_SL output1273 (.A(net1273),
    .Y(slice3_data[8]));
 BUFx3_ASAP7_75t_SL output1274 (.A(net1274),
    .Y(slice3_data[90]));
 BUFx3_ASAP7_75t_SL output1275 (.A(net1275),
    .Y(slice3_data[91]));
 BUFx3_ASAP7_75t_SL output1276 (.A(net1276),
    .Y(slice3_data[92]));
 BUFx3_ASAP7_75t_SL output1277 (.A(net1277),
    .Y(slice3_data[93]));
 BUFx3_ASAP7_75t_SL output1278 (.A(net1278),
    .Y(slice3_data[94]));
 BUFx3_ASAP7_75t_SL output1279 (.A(net1279),
    .Y(slice3_data[95]));
 BUFx3_ASAP7_75t_SL output1280 (.A(net1280),
    .Y(slice3_data[96]));
 BUFx3_ASAP7_75t_SL output1281 (.A(net1281),
    .Y(slice3_data[97]));
 BUFx3_ASAP7_75t_SL output1282 (.A(net1282),
    .Y(slice3_data[98]));
 BUFx3_ASAP7_75t_SL output1283 (.A(net1283),
    .Y(slice3_data[99]));
 BUFx3_ASAP7_75t_SL output1284 (.A(net1284),
    .Y(slice3_data[9]));
 BUFx3_ASAP7_75t_SL output1285 (.A(net1285),
    .Y(slice3_valid));
 BUFx3_ASAP7_75t_SL output761 (.A(net761),
    .Y(hdr_ready));
 BUFx3_ASAP7_75t_SL output762 (.A(net1897),
    .Y(queue_busy[0]));
 BUFx3_ASAP7_75t_SL output763 (.A(net1898),
    .Y(queue_busy[1]));
 BUFx3_ASAP7_75t_SL output764 (.A(net1899),
    .Y(queue_busy[2]));
 BUFx3_ASAP7_75t_SL output765 (.A(net1900),
    .Y(queue_busy[3]));
 BUFx3_ASAP7_75t_SL output766 (.A(net766),
    .Y(ring_out[0]));
 BUFx3_ASAP7_75t_SL output767 (.A(net767),
    .Y(ring_out[10]));
 BUFx3_ASAP7_75t_SL output768 (.A(net768),
    .Y(ring_out[11]));
 BUFx3_ASAP7_75t_SL output769 (.A(net769),
    .Y(ring_out[12]));
 BUFx3_ASAP7_75t_SL output770 (.A(net770),
    .Y(ring_out[13]));
 BUFx3_ASAP7_75t_SL output771 (.A(net771),
    .Y(ring_out[14]));
 BUFx3_ASAP7_75t_SL output772 (.A(net772),
    .Y(ring_out[15]));
 BUFx3_ASAP7_75t_SL output773 (.A(net773),
    .Y(ring_out[16]));
 BUFx3_ASAP7_75t_SL output774 (.A(net774),
    .Y(ring_out[17]));
 BUFx3_ASAP7_75t_SL output775 (.A(net775),
    .Y(ring_out[18]));
 BUFx3_ASAP7_75t_SL output776 (.A(net776),
    .Y(ring_out[19]));
 BUFx3_ASAP7_75t_SL output777 (.A(net777),
    .Y(ring_out[1]));
 BUFx3_ASAP7_75t_SL output778 (.A(net778),
    .Y(ring_out[20]));
 BUFx3_ASAP7_75t_SL output779 (.A(net779),
    .Y(ring_out[21]));
 BUFx3_ASAP7_75t_SL output780 (.A(net780),
    .Y(ring_out[22]));
 BUFx3_ASAP7_75t_SL output781 (.A(net781),
    .Y(ring_out[23]));
 BUFx3_ASAP7_75t_SL output782 (.A(net782),
    .Y(ring_out[24]));
 BUFx3_ASAP7_75t_SL output783 (.A(net783),
    .Y(ring_out[25]));
 BUFx3_ASAP7_75t_SL output784 (.A(net784),
    .Y(ring_out[26]));
 BUFx3_ASAP7_75t_SL output785 (.A(net785),
    .Y(ring_out[27]));
 BUFx3_ASAP7_75t_SL output786 (.A(net786),
    .Y(ring_out[28]));
 BUFx3_ASAP7_75t_SL output787 (.A(net787),
    .Y(ring_out[29]));
 BUFx3_ASAP7_75t_SL output788 (.A(net788),
    .Y(ring_out[2]));
 BUFx3_ASAP7_75t_SL output789 (.A(net789),
    .Y(ring_out[30]));
 BUFx3_ASAP7_75t_SL output790 (.A(net790),
    .Y(ring_out[31]));
 BUFx3_ASAP7_75t_SL output791 (.A(net791),
    .Y(ring_out[32]));
 BUFx3_ASAP7_75t_SL output792 (.A(net792),
    .Y(ring_out[33]));
 BUFx3_ASAP7_75t_SL output793 (.A(net793),
    .Y(ring_out[34]));
 BUFx3_ASAP7_75t_SL output794 (.A(net794),
    .Y(ring_out[35]));
 BUFx3_ASAP7_75t_SL output795 (.A(net795),
    .Y(ring_out[36]));
 BUFx3_ASAP7_75t_SL output796 (.A(net796),
    .Y(ring_out[37]));
 BUFx3_ASAP7_75t_SL output797 (.A(net797),
    .Y(ring_out[38]));
 BUFx3_ASAP7_75t_SL output798 (.A(net798),
    .Y(ring_out[39]));
 BUFx3_ASAP7_75t_SL output799 (.A(net799),
    .Y(ring_out[3]));
 BUFx3_ASAP7_75t_SL output800 (.A(net800),
    .Y(ring_out[40]));
 BUFx3_ASAP7_75t_SL output801 (.A(net801),
    .Y(ring_out[41]));
 BUFx3_ASAP7_75t_SL output802 (.A(net802),
    .Y(ring_out[42]));
 BUFx3_ASAP7_75t_SL output803 (.A(net803),
    .Y(ring_out[43]));
 BUFx3_ASAP7_75t_SL output804 (.A(net804),
    .Y(ring_out[44]));
 BUFx3_ASAP7_75t_SL output805 (.A(net805),
    .Y(ring_out[45]));
 BUFx3_ASAP7_75t_SL output806 (.A(net806),
    .Y(ring_out[46]));
 BUFx3_ASAP7_75t_SL output807 (.A(net807),
    .Y(ring_out[47]));
 BUFx3_ASAP7_75t_SL output808 (.A(net808),
    .Y(ring_out[4]));
 BUFx3_ASAP7_75t_SL output809 (.A(net809),
    .Y(ring_out[5]));
 BUFx3_ASAP7_75t_SL output810 (.A(net810),
    .Y(ring_out[6]));
 BUFx3_ASAP7_75t_SL output811 (.A(net811),
    .Y(ring_out[7]));
 BUFx3_ASAP7_75t_SL output812 (.A(net812),
    .Y(ring_out[8]));
 BUFx3_ASAP7_75t_SL output813 (.A(net813),
    .Y(ring_out[9]));
 BUFx3_ASAP7_75t_SL output814 (.A(net814),
    .Y(scan_out[0]));
 BUFx3_ASAP7_75t_SL output815 (.A(net815),
    .Y(scan_out[1]));
 BUFx3_ASAP7_75t_SL output816 (.A(net816),
    .Y(scan_out[2]));
 BUFx3_ASAP7_75t_SL output817 (.A(net817),
    .Y(scan_out[3]));
 BUFx3_ASAP7_75t_SL output818 (.A(net818),
    .Y(slice0_data[0]));
 BUFx3_ASAP7_75t_SL output819 (.A(net819),
    .Y(slice0_data[100]));
 BUFx3_ASAP7_75t_SL output820 (.A(net820),
    .Y(slice0_data[101]));
 BUFx3_ASAP7_75t_SL output821 (.A(net821),
    .Y(slice0_data[102]));
 BUFx3_ASAP7_75t_SL output822 (.A(net822),
    .Y(slice0_data[103]));
 BUFx3_ASAP7_75t_SL output823 (.A(net823),
    .Y(slice0_data[104]));
 BUFx3_ASAP7_75t_SL output824 (.A(net824),
    .Y(slice0_data[105]));
 BUFx3_ASAP7_75t_SL output825 (.A(net825),
    .Y(slice0_data[106]));
 BUFx3_ASAP7_75t_SL output826 (.A(net826),
    .Y(slice0_data[107]));
 BUFx3_ASAP7_75t_SL output827 (.A(net827),
    .Y(slice0_data[108]));
 BUFx3_ASAP7_75t_SL output828 (.A(net828),
    .Y(slice0_data[109]));
 BUFx3_ASAP7_75t_SL output829 (.A(net829),
    .Y(slice0_data[10]));
 BUFx3_ASAP7_75t_SL output830 (.A(net830),
    .Y(slice0_data[110]));
 BUFx3_ASAP7_75t_SL output831 (.A(net831),
    .Y(slice0_data[111]));
 BUFx3_ASAP7_75t_SL output832 (.A(net832),
    .Y(slice0_data[112]));
 BUFx3_ASAP7_75t_SL output833 (.A(net833),
    .Y(slice0_data[113]));
 BUFx3_ASAP7_75t_SL output834 (.A(net834),
    .Y(slice0_data[114]));
 BUFx3_ASAP7_75t_SL output835 (.A(net835),
    .Y(slice0_data[115]));
 BUFx3_ASAP7_75t_SL output836 (.A(net836),
    .Y(slice0_data[11]));
 BUFx3_ASAP7_75t_SL output837 (.A(net837),
    .Y(slice0_data[12]));
 BUFx3_ASAP7_75t_SL output838 (.A(net838),
    .Y(slice0_data[13]));
 BUFx3_ASAP7_75t_SL output839 (.A(net839),
    .Y(slice0_data[14]));
 BUFx3_ASAP7_75t_SL output840 (.A(net840),
    .Y(slice0_data[15]));
 BUFx3_ASAP7_75t_SL output841 (.A(net841),
    .Y(slice0_data[16]));
 BUFx3_ASAP7_75t_SL output842 (.A(net842),
    .Y(slice0_data[17]));
 BUFx3_ASAP7_75t_SL output843 (.A(net843),
    .Y(slice0_data[18]));
 BUFx3_ASAP7_75t_SL output844 (.A(net844),
    .Y(slice0_data[19]));
 BUFx3_ASAP7_75t_SL output845 (.A(net845),
    .Y(slice0_data[1]));
 BUFx3_ASAP7_75t_SL output846 (.A(net846),
    .Y(slice0_data[20]));
 BUFx3_ASAP7_75t_SL output847 (.A(net847),
    .Y(slice0_data[21]));
 BUFx3_ASAP7_75t_SL output848 (.A(net848),
    .Y(slice0_data[22]));
 BUFx3_ASAP7_75t_SL output849 (.A(net849),
    .Y(slice0_data[23]));
 BUFx3_ASAP7_75t_SL output850 (.A(net850),
    .Y(slice0_data[24]));
 BUFx3_ASAP7_75t_SL output851 (.A(net851),
    .Y(slice0_data[25]));
 BUFx3_ASAP7_75t_SL output852 (.A(net852),
    .Y(slice0_data[26]));
 BUFx3_ASAP7_75t_SL output853 (.A(net853),
    .Y(slice0_data[27]));
 BUFx3_ASAP7_75t_SL output854 (.A(net854),
    .Y(slice0_data[28]));
 BUFx3_ASAP7_75t_SL output855 (.A(net855),
    .Y(slice0_data[29]));
 BUFx3_ASAP7_75t_SL output856 (.A(net856),
    .Y(slice0_data[2]));
 BUFx3_ASAP7_75t_SL output857 (.A(net857),
    .Y(slice0_data[30]));
 BUFx3_ASAP7_75t_SL output858 (.A(net858),
    .Y(slice0_data[31]));
 BUFx3_ASAP7_75t_SL output859 (.A(net859),
    .Y(slice0_data[32]));
 BUFx3_ASAP7_75t_SL output860 (.A(net860),
    .Y(slice0_data[33]));
 BUFx3_ASAP7_75t_SL output861 (.A(net861),
    .Y(slice0_data[34]));
 BUFx3_ASAP7_75t_SL output862 (.A(net862),
    .Y(slice0_data[35]));
 BUFx3_ASAP7_75t_SL output863 (.A(net863),
    .Y(slice0_data[36]));
 BUFx3_ASAP7_75t_SL output864 (.A(net864),
    .Y(slice0_data[37]));
 BUFx3_ASAP7_75t_SL output865 (.A(net865),
    .Y(slice0_data[38]));
 BUFx3_ASAP7_75t_SL output866 (.A(net866),
    .Y(slice0_data[39]));
 BUFx3_ASAP7_75t_SL output867 (.A(net867),
    .Y(slice0_data[3]));
 BUFx3_ASAP7_75t_SL output868 (.A(net868),
    .Y(slice0_data[40]));
 BUFx3_ASAP7_75t_SL output869 (.A(net869),
    .Y(slice0_data[41]));
 BUFx3_ASAP7_75t_SL output870 (.A(net870),
    .Y(slice0_data[42]));
 BUFx3_ASAP7_75t_SL output871 (.A(net871),
    .Y(slice0_data[43]));
 BUFx3_ASAP7_75t_SL output872 (.A(net872),
    .Y(slice0_data[44]));
 BUFx3_ASAP7_75t_SL output873 (.A(net873),
    .Y(slice0_data[45]));
 BUFx3_ASAP7_75t_SL output874 (.A(net874),
    .Y(slice0_data[46]));
 BUFx3_ASAP7_75t_SL output875 (.A(net875),
    .Y(slice0_data[47]));
 BUFx3_ASAP7_75t_SL output876 (.A(net876),
    .Y(slice0_data[48]));
 BUFx3_ASAP7_75t_SL output877 (.A(net877),
    .Y(slice0_data[49]));
 BUFx3_ASAP7_75t_SL output878 (.A(net878),
    .Y(slice0_data[4]));
 BUFx3_ASAP7_75t_SL output879 (.A(net879),
    .Y(slice0_data[50]));
 BUFx3_ASAP7_75t_SL output880 (.A(net880),
    .Y(slice0_data[51]));
 BUFx3_ASAP7_75t_SL output881 (.A(net881),
    .Y(slice0_data[52]));
 BUFx3_ASAP7_75t_SL output882 (.A(net882),
    .Y(slice0_data[53]));
 BUFx3_ASAP7_75t_SL output883 (.A(net883),
    .Y(slice0_data[54]));
 BUFx3_ASAP7_75t_SL output884 (.A(net884),
    .Y(slice0_data[55]));
 BUFx3_ASAP7_75t_SL output885 (.A(net885),
    .Y(slice0_data[56]));
 BUFx3_ASAP7_75t_SL output886 (.A(net886),
    .Y(slice0_data[57]));
 BUFx3_ASAP7_75t_SL output887 (.A(net887),
    .Y(slice0_data[58]));
 BUFx3_ASAP7_75t_SL output888 (.A(net888),
    .Y(slice0_data[59]));
 BUFx3_ASAP7_75t_SL output889 (.A(net889),
    .Y(slice0_data[5]));
 BUFx3_ASAP7_75t_SL output890 (.A(net890),
    .Y(slice0_data[60]));
 BUFx3_ASAP7_75t_SL output891 (.A(net891),
    .Y(slice0_data[61]));
 BUFx3_ASAP7_75t_SL output892 (.A(net892),
    .Y(slice0_data[62]));
 BUFx3_ASAP7_75t_SL output893 (.A(net893),
    .Y(slice0_data[63]));
 BUFx3_ASAP7_75t_SL output894 (.A(net894),
    .Y(slice0_data[64]));
 BUFx3_ASAP7_75t_SL output895 (.A(net895),
    .Y(slice0_data[65]));
 BUFx3_ASAP7_75t_SL output896 (.A(net896),
    .Y(slice0_data[66]));
 BUFx3_ASAP7_75t_SL output897 (.A(net897),
    .Y(slice0_data[67]));
 BUFx3_ASAP7_75t_SL output898 (.A(net898),
    .Y(slice0_data[68]));
 BUFx3_ASAP7_75t_SL output899 (.A(net899),
    .Y(slice0_data[69]));
 BUFx3_ASAP7_75t_SL output900 (.A(net900),
    .Y(slice0_data[6]));
 BUFx3_ASAP7_75t_SL output901 (.A(net901),
    .Y(slice0_data[70]));
 BUFx3_ASAP7_75t_SL output902 (.A(net902),
    .Y(slice0_data[71]));
 BUFx3_ASAP7_75t_SL output903 (.A(net903),
    .Y(slice0_data[72]));
 BUFx3_ASAP7_75t_SL output904 (.A(net904),
    .Y(slice0_data[73]));
 BUFx3_ASAP7_75t_SL output905 (.A(net905),
    .Y(slice0_data[74]));
 BUFx3_ASAP7_75t_SL output906 (.A(net906),
    .Y(slice0_data[75]));
 BUFx3_ASAP7_75t_SL output907 (.A(net907),
    .Y(slice0_data[76]));
 BUFx3_ASAP7_75t_SL output908 (.A(net908),
    .Y(slice0_data[77]));
 BUFx3_ASAP7_75t_SL output909 (.A(net909),
    .Y(slice0_data[78]));
 BUFx3_ASAP7_75t_SL output910 (.A(net910),
    .Y(slice0_data[79]));
 BUFx3_ASAP7_75t_SL output911 (.A(net911),
    .Y(slice0_data[7]));
 BUFx3_ASAP7_75t_SL output912 (.A(net912),
    .Y(slice0_data[80]));
 BUFx3_ASAP7_75t_SL output913 (.A(net913),
    .Y(slice0_data[81]));
 BUFx3_ASAP7_75t_SL output914 (.A(net914),
    .Y(slice0_data[82]));
 BUFx3_ASAP7_75t_SL output915 (.A(net915),
    .Y(slice0_data[83]));
 BUFx3_ASAP7_75t_SL output916 (.A(net916),
    .Y(slice0_data[84]));
 BUFx3_ASAP7_75t_SL output917 (.A(net917),
    .Y(slice0_data[85]));
 BUFx3_ASAP7_75t_SL output918 (.A(net918),
    .Y(slice0_data[86]));
 BUFx3_ASAP7_75t_SL output919 (.A(net919),
    .Y(slice0_data[87]));
 BUFx3_ASAP7_75t_SL output920 (.A(net920),
    .Y(slice0_data[88]));
 BUFx3_ASAP7_75t_SL output921 (.A(net921),
    .Y(slice0_data[89]));
 BUFx3_ASAP7_75t_SL output922 (.A(net922),
    .Y(slice0_data[8]));
 BUFx3_ASAP7_75t_SL output923 (.A(net923),
    .Y(slice0_data[90]));
 BUFx3_ASAP7_75t_SL output924 (.A(net924),
    .Y(slice0_data[91]));
 BUFx3_ASAP7_75t_SL output925 (.A(net925),
    .Y(slice0_data[92]));
 BUFx3_ASAP7_75t_SL output926 (.A(net926),
    .Y(slice0_data[93]));
 BUFx3_ASAP7_75t_SL output927 (.A(net927),
    .Y(slice0_data[94]));
 BUFx3_ASAP7_75t_SL output928 (.A(net928),
    .Y(slice0_data[95]));
 BUFx3_ASAP7_75t_SL output929 (.A(net929),
    .Y(slice0_data[96]));
 BUFx3_ASAP7_75t_SL output930 (.A(net930),
    .Y(slice0_data[97]));
 BUFx3_ASAP7_75t_SL output931 (.A(net931),
    .Y(slice0_data[98]));
 BUFx3_ASAP7_75t_SL output932 (.A(net932),
    .Y(slice0_data[99]));
 BUFx3_ASAP7_75t_SL output933 (.A(net933),
    .Y(slice0_data[9]));
 BUFx3_ASAP7_75t_SL output934 (.A(net934),
    .Y(slice0_valid));
 BUFx3_ASAP7_75t_SL output935 (.A(net935),
    .Y(slice1_data[0]));
 BUFx3_ASAP7_75t_SL output936 (.A(net936),
    .Y(slice1_data[100]));
 BUFx3_ASAP7_75t_SL output937 (.A(net937),
    .Y(slice1_data[101]));
 BUFx3_ASAP7_75t_SL output938 (.A(net938),
    .Y(slice1_data[102]));
 BUFx3_ASAP7_75t_SL output939 (.A(net939),
    .Y(slice1_data[103]));
 BUFx3_ASAP7_75t_SL output940 (.A(net940),
    .Y(slice1_data[104]));
 BUFx3_ASAP7_75t_SL output941 (.A(net941),
    .Y(slice1_data[105]));
 BUFx3_ASAP7_75t_SL output942 (.A(net942),
    .Y(slice1_data[106]));
 BUFx3_ASAP7_75t_SL output943 (.A(net943),
    .Y(slice1_data[107]));
 BUFx3_ASAP7_75t_SL output944 (.A(net944),
    .Y(slice1_data[108]));
 BUFx3_ASAP7_75t_SL output945 (.A(net945),
    .Y(slice1_data[109]));
 BUFx3_ASAP7_75t_SL output946 (.A(net946),
    .Y(slice1_data[10]));
 BUFx3_ASAP7_75t_SL output947 (.A(net947),
    .Y(slice1_data[110]));
 BUFx3_ASAP7_75t_SL output948 (.A(net948),
    .Y(slice1_data[111]));
 BUFx3_ASAP7_75t_SL output949 (.A(net949),
    .Y(slice1_data[112]));
 BUFx3_ASAP7_75t_SL output950 (.A(net950),
    .Y(slice1_data[113]));
 BUFx3_ASAP7_75t_SL output951 (.A(net951),
    .Y(slice1_data[114]));
 BUFx3_ASAP7_75t_SL output952 (.A(net952),
    .Y(slice1_data[115]));
 BUFx3_ASAP7_75t_SL output953 (.A(net953),
    .Y(slice1_data[11]));
 BUFx3_ASAP7_75t_SL output954 (.A(net954),
    .Y(slice1_data[12]));
 BUFx3_ASAP7_75t_SL output955 (.A(net955),
    .Y(slice1_data[13]));
 BUFx3_ASAP7_75t_SL output956 (.A(net956),
    .Y(slice1_data[14]));
 BUFx3_ASAP7_75t_SL output957 (.A(net957),
    .Y(slice1_data[15]));
 BUFx3_ASAP7_75t_SL output958 (.A(net958),
    .Y(slice1_data[16]));
 BUFx3_ASAP7_75t_SL output959 (.A(net959),
    .Y(slice1_data[17]));
 BUFx3_ASAP7_75t_SL output960 (.A(net960),
    .Y(slice1_data[18]));
 BUFx3_ASAP7_75t_SL output961 (.A(net961),
    .Y(slice1_data[19]));
 BUFx3_ASAP7_75t_SL output962 (.A(net962),
    .Y(slice1_data[1]));
 BUFx3_ASAP7_75t_SL output963 (.A(net963),
    .Y(slice1_data[20]));
 BUFx3_ASAP7_75t_SL output964 (.A(net964),
    .Y(slice1_data[21]));
 BUFx3_ASAP7_75t_SL output965 (.A(net965),
    .Y(slice1_data[22]));
 BUFx3_ASAP7_75t_SL output966 (.A(net966),
    .Y(slice1_data[23]));
 BUFx3_ASAP7_75t_SL output967 (.A(net967),
    .Y(slice1_data[24]));
 BUFx3_ASAP7_75t_SL output968 (.A(net968),
    .Y(slice1_data[25]));
 BUFx3_ASAP7_75t_SL output969 (.A(net969),
    .Y(slice1_data[26]));
 BUFx3_ASAP7_75t_SL output970 (.A(net970),
    .Y(slice1_data[27]));
 BUFx3_ASAP7_75t_SL output971 (.A(net971),
    .Y(slice1_data[28]));
 BUFx3_ASAP7_75t_SL output972 (.A(net972),
    .Y(slice1_data[29]));
 BUFx3_ASAP7_75t_SL output973 (.A(net973),
    .Y(slice1_data[2]));
 BUFx3_ASAP7_75t_SL output974 (.A(net974),
    .Y(slice1_data[30]));
 BUFx3_ASAP7_75t_SL output975 (.A(net975),
    .Y(slice1_data[31]));
 BUFx3_ASAP7_75t_SL output976 (.A(net976),
    .Y(slice1_data[32]));
 BUFx3_ASAP7_75t_SL output977 (.A(net977),
    .Y(slice1_data[33]));
 BUFx3_ASAP7_75t_SL output978 (.A(net978),
    .Y(slice1_data[34]));
 BUFx3_ASAP7_75t_SL output979 (.A(net979),
    .Y(slice1_data[35]));
 BUFx3_ASAP7_75t_SL output980 (.A(net980),
    .Y(slice1_data[36]));
 BUFx3_ASAP7_75t_SL output981 (.A(net981),
    .Y(slice1_data[37]));
 BUFx3_ASAP7_75t_SL output982 (.A(net982),
    .Y(slice1_data[38]));
 BUFx3_ASAP7_75t_SL output983 (.A(net983),
    .Y(slice1_data[39]));
 BUFx3_ASAP7_75t_SL output984 (.A(net984),
    .Y(slice1_data[3]));
 BUFx3_ASAP7_75t_SL output985 (.A(net985),
    .Y(slice1_data[40]));
 BUFx3_ASAP7_75t_SL output986 (.A(net986),
    .Y(slice1_data[41]));
 BUFx3_ASAP7_75t_SL output987 (.A(net987),
    .Y(slice1_data[42]));
 BUFx3_ASAP7_75t_SL output988 (.A(net988),
    .Y(slice1_data[43]));
 BUFx3_ASAP7_75t_SL output989 (.A(net989),
    .Y(slice1_data[44]));
 BUFx3_ASAP7_75t_SL output990 (.A(net990),
    .Y(slice1_data[45]));
 BUFx3_ASAP7_75t_SL output991 (.A(net991),
    .Y(slice1_data[46]));
 BUFx3_ASAP7_75t_SL output992 (.A(net992),
    .Y(slice1_data[47]));
 BUFx3_ASAP7_75t_SL output993 (.A(net993),
    .Y(slice1_data[48]));
 BUFx3_ASAP7_75t_SL output994 (.A(net994),
    .Y(slice1_data[49]));
 BUFx3_ASAP7_75t_SL output995 (.A(net995),
    .Y(slice1_data[4]));
 BUFx3_ASAP7_75t_SL output996 (.A(net996),
    .Y(slice1_data[50]));
 BUFx3_ASAP7_75t_SL output997 (.A(net997),
    .Y(slice1_data[51]));
 BUFx3_ASAP7_75t_SL output998 (.A(net998),
    .Y(slice1_data[52]));
 BUFx3_ASAP7_75t_SL output999 (.A(net999),
    .Y(slice1_data[53]));
 SDFHx1_ASAP7_75t_R \port_reset_n[0]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_01283_),
    .D(net1896),
    .SE(net11),
    .SI(net2378));
 SDFHx1_ASAP7_75t_R \port_reset_n[1]$_DFF_P_  (.CLK(clknet_leaf_11_clk),
    .QN(_01284_),
    .D(_04766_),
    .SE(net536),
    .SI(net2377));
 SDFHx1_ASAP7_75t_R \port_reset_n[2]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_01285_),
    .D(net1896),
    .SE(net1858),
    .SI(net2379));
 SDFHx1_ASAP7_75t_R \port_reset_n[3]$_DFF_P_  (.CLK(clknet_leaf_11_clk),
    .QN(_01286_),
    .D(_04766_),
    .SE(net85),
    .SI(net2344));
 SDFHx1_ASAP7_75t_R \port_reset_n[4]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_01287_),
    .D(net1895),
    .SE(net55),
    .SI(net2568));
 INVx1_ASAP7_75t_R rebuffer1 (.A(net1936),
    .Y(net1));
 INVx2_ASAP7_75t_R rebuffer100 (.A(net99),
    .Y(net100));
 BUFx2_ASAP7_75t_R rebuffer101 (.A(hdr_data[100]),
    .Y(net101));
 BUFx2_ASAP7_75t_R rebuffer102 (.A(hdr_data[101]),
    .Y(net102));
 BUFx2_ASAP7_75t_R rebuffer103 (.A(hdr_data[102]),
    .Y(net103));
 BUFx2_ASAP7_75t_R rebuffer104 (.A(hdr_data[104]),
    .Y(net104));
 BUFx2_ASAP7_75t_R rebuffer105 (.A(hdr_data[107]),
    .Y(net105));
 BUFx2_ASAP7_75t_R rebuffer106 (.A(hdr_data[108]),
    .Y(net106));
 BUFx2_ASAP7_75t_R rebuffer107 (.A(hdr_data[109]),
    .Y(net107));
 BUFx2_ASAP7_75t_R rebuffer108 (.A(hdr_data[110]),
    .Y(net108));
 BUFx2_ASAP7_75t_R rebuffer109 (.A(hdr_data[111]),
    .Y(net109));
 BUFx5_ASAP7_75t_R rebuffer11 (.A(net1864),
    .Y(net11));
 BUFx6f_ASAP7_75t_SL rebuffer111 (.A(hdr_data[78]),
    .Y(net111));
 BUFx2_ASAP7_75t_L rebuffer112 (.A(hdr_data[79]),
    .Y(net112));
 BUFx2_ASAP7_75t_L rebuffer113 (.A(hdr_data[81]),
    .Y(net113));
 BUFx2_ASAP7_75t_L rebuffer114 (.A(hdr_data[82]),
    .Y(net114));
 BUFx2_ASAP7_75t_R rebuffer115 (.A(hdr_data[88]),
    .Y(net115));
 BUFx2_ASAP7_75t_R rebuffer116 (.A(hdr_data[89]),
    .Y(net116));
 BUFx2_ASAP7_75t_R rebuffer117 (.A(hdr_data[90]),
    .Y(net117));
 BUFx2_ASAP7_75t_R rebuffer118 (.A(hdr_data[91]),
    .Y(net118));
 BUFx2_ASAP7_75t_R rebuffer119 (.A(hdr_data[92]),
    .Y(net119));
 BUFx5_ASAP7_75t_R rebuffer12 (.A(net1864),
    .Y(net12));
 BUFx2_ASAP7_75t_R rebuffer120 (.A(hdr_data[93]),
    .Y(net120));
 BUFx2_ASAP7_75t_R rebuffer121 (.A(hdr_data[94]),
    .Y(net121));
 BUFx2_ASAP7_75t_R rebuffer122 (.A(hdr_data[95]),
    .Y(net122));
 BUFx2_ASAP7_75t_R rebuffer123 (.A(hdr_data[96]),
    .Y(net123));
 BUFx2_ASAP7_75t_R rebuffer124 (.A(hdr_data[97]),
    .Y(net124));
 BUFx2_ASAP7_75t_R rebuffer125 (.A(hdr_data[98]),
    .Y(net125));
 BUFx2_ASAP7_75t_R rebuffer126 (.A(hdr_data[99]),
    .Y(net126));
 BUFx3_ASAP7_75t_R rebuffer130 (.A(_01861_),
    .Y(net130));
 BUFx3_ASAP7_75t_R rebuffer131 (.A(_01862_),
    .Y(net131));
 BUFx3_ASAP7_75t_R rebuffer132 (.A(_01863_),
    .Y(net132));
 BUFx3_ASAP7_75t_R rebuffer133 (.A(_01864_),
    .Y(net133));
 BUFx3_ASAP7_75t_R rebuffer134 (.A(_01865_),
    .Y(net134));
 BUFx4_ASAP7_75t_R rebuffer135 (.A(_01866_),
    .Y(net135));
 BUFx3_ASAP7_75t_R rebuffer136 (.A(_01867_),
    .Y(net136));
 BUFx4_ASAP7_75t_R rebuffer137 (.A(_01868_),
    .Y(net137));
 BUFx3_ASAP7_75t_R rebuffer138 (.A(_01869_),
    .Y(net138));
 BUFx4_ASAP7_75t_R rebuffer139 (.A(_01870_),
    .Y(net139));
 BUFx8_ASAP7_75t_R rebuffer14 (.A(net1863),
    .Y(net14));
 BUFx4_ASAP7_75t_R rebuffer140 (.A(_01871_),
    .Y(net140));
 BUFx4_ASAP7_75t_R rebuffer141 (.A(_01872_),
    .Y(net141));
 BUFx4_ASAP7_75t_R rebuffer142 (.A(_01873_),
    .Y(net142));
 BUFx4_ASAP7_75t_R rebuffer143 (.A(_01874_),
    .Y(net143));
 BUFx4_ASAP7_75t_R rebuffer144 (.A(_01875_),
    .Y(net144));
 BUFx4_ASAP7_75t_R rebuffer145 (.A(_01876_),
    .Y(net145));
 BUFx4_ASAP7_75t_R rebuffer146 (.A(_01877_),
    .Y(net146));
 BUFx4_ASAP7_75t_R rebuffer147 (.A(_01878_),
    .Y(net147));
 BUFx4_ASAP7_75t_R rebuffer148 (.A(_01879_),
    .Y(net148));
 BUFx4_ASAP7_75t_R rebuffer149 (.A(_01880_),
    .Y(net149));
 BUFx3_ASAP7_75t_R rebuffer15 (.A(net11),
    .Y(net15));
 BUFx4_ASAP7_75t_R rebuffer150 (.A(_01881_),
    .Y(net150));
 BUFx4_ASAP7_75t_R rebuffer151 (.A(_01882_),
    .Y(net151));
 BUFx4_ASAP7_75t_R rebuffer152 (.A(_01883_),
    .Y(net152));
 BUFx4_ASAP7_75t_R rebuffer153 (.A(_01884_),
    .Y(net153));
 BUFx4_ASAP7_75t_R rebuffer154 (.A(_01885_),
    .Y(net154));
 BUFx4_ASAP7_75t_R rebuffer155 (.A(_01886_),
    .Y(net155));
 BUFx4_ASAP7_75t_R rebuffer156 (.A(_01887_),
    .Y(net156));
 BUFx4_ASAP7_75t_R rebuffer157 (.A(_01888_),
    .Y(net157));
 BUFx4_ASAP7_75t_R rebuffer158 (.A(_01889_),
    .Y(net158));
 BUFx4_ASAP7_75t_R rebuffer159 (.A(_01890_),
    .Y(net159));
 BUFx8_ASAP7_75t_R rebuffer16 (.A(net1863),
    .Y(net16));
 BUFx4_ASAP7_75t_R rebuffer160 (.A(_01891_),
    .Y(net160));
 BUFx4_ASAP7_75t_R rebuffer161 (.A(_01892_),
    .Y(net161));
 BUFx4_ASAP7_75t_R rebuffer162 (.A(_01893_),
    .Y(net162));
 BUFx5_ASAP7_75t_R rebuffer163 (.A(_01894_),
    .Y(net163));
 BUFx5_ASAP7_75t_R rebuffer164 (.A(_01895_),
    .Y(net164));
 BUFx5_ASAP7_75t_R rebuffer165 (.A(_01896_),
    .Y(net165));
 BUFx5_ASAP7_75t_R rebuffer166 (.A(_01897_),
    .Y(net166));
 BUFx5_ASAP7_75t_R rebuffer167 (.A(_01898_),
    .Y(net167));
 BUFx5_ASAP7_75t_R rebuffer168 (.A(_01899_),
    .Y(net168));
 BUFx5_ASAP7_75t_R rebuffer169 (.A(_01900_),
    .Y(net169));
 BUFx4_ASAP7_75t_R rebuffer17 (.A(net1858),
    .Y(net17));
 BUFx5_ASAP7_75t_R rebuffer170 (.A(_01901_),
    .Y(net170));
 BUFx5_ASAP7_75t_R rebuffer171 (.A(_01902_),
    .Y(net171));
 BUFx5_ASAP7_75t_R rebuffer172 (.A(_01903_),
    .Y(net172));
 BUFx5_ASAP7_75t_R rebuffer173 (.A(_01904_),
    .Y(net173));
 BUFx5_ASAP7_75t_R rebuffer174 (.A(_01905_),
    .Y(net174));
 BUFx5_ASAP7_75t_R rebuffer175 (.A(_01906_),
    .Y(net175));
 BUFx5_ASAP7_75t_R rebuffer176 (.A(_01907_),
    .Y(net176));
 BUFx5_ASAP7_75t_R rebuffer177 (.A(_01908_),
    .Y(net177));
 BUFx5_ASAP7_75t_R rebuffer178 (.A(_01909_),
    .Y(net178));
 BUFx5_ASAP7_75t_R rebuffer179 (.A(_01910_),
    .Y(net179));
 BUFx5_ASAP7_75t_R rebuffer180 (.A(_01911_),
    .Y(net180));
 BUFx5_ASAP7_75t_R rebuffer181 (.A(_01912_),
    .Y(net181));
 BUFx5_ASAP7_75t_R rebuffer182 (.A(_01913_),
    .Y(net182));
 BUFx5_ASAP7_75t_R rebuffer183 (.A(_01914_),
    .Y(net183));
 BUFx5_ASAP7_75t_R rebuffer184 (.A(_01915_),
    .Y(net184));
 BUFx5_ASAP7_75t_R rebuffer185 (.A(_01916_),
    .Y(net185));
 INVx5_ASAP7_75t_R rebuffer1851 (.A(net1936),
    .Y(net1851));
 INVx4_ASAP7_75t_R rebuffer1852 (.A(net1936),
    .Y(net1852));
 INVx5_ASAP7_75t_R rebuffer1853 (.A(net1936),
    .Y(net1853));
 INVx4_ASAP7_75t_R rebuffer1854 (.A(net1936),
    .Y(net1854));
 INVx5_ASAP7_75t_R rebuffer1855 (.A(net756),
    .Y(net1855));
 INVx4_ASAP7_75t_R rebuffer1856 (.A(net28),
    .Y(net1856));
 INVx5_ASAP7_75t_R rebuffer1857 (.A(net28),
    .Y(net1857));
 INVx5_ASAP7_75t_R rebuffer1858 (.A(net28),
    .Y(net1858));
 BUFx5_ASAP7_75t_R rebuffer186 (.A(_01917_),
    .Y(net186));
 INVx5_ASAP7_75t_R rebuffer1860 (.A(net28),
    .Y(net1860));
 INVx6_ASAP7_75t_R rebuffer1861 (.A(net28),
    .Y(net1861));
 INVx3_ASAP7_75t_R rebuffer1862 (.A(net28),
    .Y(net1862));
 INVx2_ASAP7_75t_R rebuffer1863 (.A(net28),
    .Y(net1863));
 INVx4_ASAP7_75t_R rebuffer1864 (.A(net28),
    .Y(net1864));
 INVx5_ASAP7_75t_R rebuffer1865 (.A(net28),
    .Y(net1865));
 INVx2_ASAP7_75t_R rebuffer1866 (.A(net56),
    .Y(net1866));
 INVx2_ASAP7_75t_R rebuffer1867 (.A(net56),
    .Y(net1867));
 INVx5_ASAP7_75t_R rebuffer1868 (.A(net56),
    .Y(net1868));
 INVx5_ASAP7_75t_R rebuffer1869 (.A(net56),
    .Y(net1869));
 BUFx5_ASAP7_75t_R rebuffer187 (.A(_01918_),
    .Y(net187));
 INVx4_ASAP7_75t_R rebuffer1870 (.A(net56),
    .Y(net1870));
 INVx4_ASAP7_75t_R rebuffer1871 (.A(net56),
    .Y(net1871));
 INVx5_ASAP7_75t_R rebuffer1873 (.A(net1855),
    .Y(net1873));
 INVx5_ASAP7_75t_R rebuffer1874 (.A(net1855),
    .Y(net1874));
 BUFx2_ASAP7_75t_L rebuffer1875 (.A(scan_in[0]),
    .Y(net1875));
 INVx1_ASAP7_75t_R rebuffer1876 (.A(_01945_),
    .Y(net1876));
 BUFx2_ASAP7_75t_R rebuffer1877 (.A(net2472),
    .Y(net1877));
 INVx1_ASAP7_75t_L rebuffer1878 (.A(_01977_),
    .Y(net1878));
 BUFx5_ASAP7_75t_R rebuffer188 (.A(_01919_),
    .Y(net188));
 INVx1_ASAP7_75t_L rebuffer1880 (.A(_02710_),
    .Y(net1880));
 BUFx3_ASAP7_75t_SL rebuffer1881 (.A(net618),
    .Y(net1881));
 BUFx3_ASAP7_75t_SL rebuffer1882 (.A(_00539_),
    .Y(net1882));
 BUFx2_ASAP7_75t_R rebuffer1883 (.A(net285),
    .Y(net1883));
 INVx2_ASAP7_75t_R rebuffer1884 (.A(_03436_),
    .Y(net1884));
 INVx11_ASAP7_75t_SL rebuffer1885 (.A(net1849),
    .Y(net1885));
 INVx11_ASAP7_75t_SL rebuffer1887 (.A(net1885),
    .Y(net1887));
 INVx1_ASAP7_75t_R rebuffer1889 (.A(_02012_),
    .Y(net1889));
 BUFx5_ASAP7_75t_R rebuffer189 (.A(_01920_),
    .Y(net189));
 BUFx2_ASAP7_75t_R rebuffer1890 (.A(_01263_),
    .Y(net1890));
 BUFx2_ASAP7_75t_R rebuffer1891 (.A(_01277_),
    .Y(net1891));
 BUFx2_ASAP7_75t_SL rebuffer1892 (.A(_01298_),
    .Y(net1892));
 INVx1_ASAP7_75t_R rebuffer1894 (.A(net541),
    .Y(net1894));
 INVx2_ASAP7_75t_R rebuffer1895 (.A(net590),
    .Y(net1895));
 INVx1_ASAP7_75t_R rebuffer1896 (.A(net591),
    .Y(net1896));
 BUFx6f_ASAP7_75t_SL rebuffer1897 (.A(net325),
    .Y(net1897));
 BUFx6f_ASAP7_75t_SL rebuffer1898 (.A(net326),
    .Y(net1898));
 BUFx3_ASAP7_75t_SL rebuffer1899 (.A(net764),
    .Y(net1899));
 BUFx5_ASAP7_75t_R rebuffer190 (.A(_01921_),
    .Y(net190));
 BUFx6f_ASAP7_75t_SL rebuffer1900 (.A(net328),
    .Y(net1900));
 INVx6_ASAP7_75t_SL rebuffer1901 (.A(_02039_),
    .Y(net1901));
 BUFx3_ASAP7_75t_SL rebuffer1905 (.A(_03370_),
    .Y(net1905));
 BUFx3_ASAP7_75t_SL rebuffer1906 (.A(net2402),
    .Y(net1906));
 BUFx3_ASAP7_75t_SL rebuffer1908 (.A(_03370_),
    .Y(net1908));
 BUFx3_ASAP7_75t_SL rebuffer1909 (.A(net507),
    .Y(net1909));
 BUFx5_ASAP7_75t_R rebuffer191 (.A(_01922_),
    .Y(net191));
 BUFx6f_ASAP7_75t_SL rebuffer1910 (.A(_03877_),
    .Y(net1910));
 BUFx6f_ASAP7_75t_SL rebuffer1911 (.A(net524),
    .Y(net1911));
 BUFx12f_ASAP7_75t_SL rebuffer1912 (.A(net1910),
    .Y(net1912));
 BUFx2_ASAP7_75t_L rebuffer1913 (.A(net371),
    .Y(net1913));
 INVx1_ASAP7_75t_R rebuffer1914 (.A(net425),
    .Y(net1914));
 BUFx3_ASAP7_75t_R rebuffer1915 (.A(net441),
    .Y(net1915));
 BUFx3_ASAP7_75t_SL rebuffer1916 (.A(_00523_),
    .Y(net1916));
 BUFx2_ASAP7_75t_R rebuffer1917 (.A(_00907_),
    .Y(net1917));
 INVx1_ASAP7_75t_R rebuffer1918 (.A(_01275_),
    .Y(net1918));
 INVx1_ASAP7_75t_R rebuffer1919 (.A(net1918),
    .Y(net1919));
 BUFx5_ASAP7_75t_R rebuffer192 (.A(_01923_),
    .Y(net192));
 INVx1_ASAP7_75t_L rebuffer1920 (.A(_03367_),
    .Y(net1920));
 INVx1_ASAP7_75t_R rebuffer1921 (.A(_00315_),
    .Y(net1921));
 INVx1_ASAP7_75t_R rebuffer1922 (.A(net1921),
    .Y(net1922));
 INVx1_ASAP7_75t_R rebuffer1923 (.A(_00322_),
    .Y(net1923));
 INVx1_ASAP7_75t_R rebuffer1924 (.A(net1923),
    .Y(net1924));
 BUFx3_ASAP7_75t_SL rebuffer1925 (.A(_01156_),
    .Y(net1925));
 BUFx3_ASAP7_75t_SL rebuffer1926 (.A(_01157_),
    .Y(net1926));
 BUFx3_ASAP7_75t_SL rebuffer1927 (.A(_01159_),
    .Y(net1927));
 INVx1_ASAP7_75t_R rebuffer1928 (.A(net353),
    .Y(net1928));
 BUFx3_ASAP7_75t_SL rebuffer1929 (.A(_02043_),
    .Y(net1929));
 BUFx5_ASAP7_75t_R rebuffer193 (.A(_01924_),
    .Y(net193));
 BUFx12f_ASAP7_75t_SL rebuffer1930 (.A(_02043_),
    .Y(net1930));
 INVx5_ASAP7_75t_R rebuffer1931 (.A(net356),
    .Y(net1931));
 INVx2_ASAP7_75t_R rebuffer1932 (.A(net356),
    .Y(net1932));
 INVx4_ASAP7_75t_R rebuffer1933 (.A(net513),
    .Y(net1933));
 INVx4_ASAP7_75t_R rebuffer1934 (.A(net513),
    .Y(net1934));
 INVx4_ASAP7_75t_R rebuffer1935 (.A(net513),
    .Y(net1935));
 BUFx3_ASAP7_75t_R rebuffer1936 (.A(net89),
    .Y(net1936));
 BUFx12f_ASAP7_75t_SL rebuffer1937 (.A(_02853_),
    .Y(net1937));
 BUFx3_ASAP7_75t_R rebuffer1938 (.A(net394),
    .Y(net1938));
 BUFx5_ASAP7_75t_R rebuffer194 (.A(_01925_),
    .Y(net194));
 BUFx5_ASAP7_75t_R rebuffer195 (.A(_01926_),
    .Y(net195));
 BUFx5_ASAP7_75t_R rebuffer196 (.A(_01927_),
    .Y(net196));
 BUFx5_ASAP7_75t_R rebuffer197 (.A(_01928_),
    .Y(net197));
 BUFx5_ASAP7_75t_R rebuffer198 (.A(_01929_),
    .Y(net198));
 BUFx5_ASAP7_75t_R rebuffer199 (.A(_01930_),
    .Y(net199));
 BUFx3_ASAP7_75t_R rebuffer20 (.A(net1860),
    .Y(net20));
 BUFx5_ASAP7_75t_R rebuffer200 (.A(_01931_),
    .Y(net200));
 BUFx5_ASAP7_75t_R rebuffer201 (.A(_01932_),
    .Y(net201));
 BUFx5_ASAP7_75t_R rebuffer202 (.A(_01933_),
    .Y(net202));
 INVx4_ASAP7_75t_R rebuffer203 (.A(_00312_),
    .Y(net203));
 INVx4_ASAP7_75t_R rebuffer204 (.A(_00313_),
    .Y(net204));
 INVx4_ASAP7_75t_R rebuffer205 (.A(_00314_),
    .Y(net205));
 INVx4_ASAP7_75t_R rebuffer206 (.A(net2037),
    .Y(net206));
 INVx3_ASAP7_75t_R rebuffer207 (.A(net1946),
    .Y(net207));
 INVx3_ASAP7_75t_R rebuffer208 (.A(net1951),
    .Y(net208));
 INVx2_ASAP7_75t_R rebuffer209 (.A(net1960),
    .Y(net209));
 INVx3_ASAP7_75t_R rebuffer211 (.A(net1979),
    .Y(net211));
 INVx2_ASAP7_75t_R rebuffer212 (.A(_00320_),
    .Y(net212));
 INVx3_ASAP7_75t_R rebuffer214 (.A(_00321_),
    .Y(net214));
 INVx3_ASAP7_75t_R rebuffer216 (.A(net2067),
    .Y(net216));
 INVx2_ASAP7_75t_R rebuffer218 (.A(net1876),
    .Y(net218));
 INVx3_ASAP7_75t_R rebuffer220 (.A(net1969),
    .Y(net220));
 INVx3_ASAP7_75t_R rebuffer222 (.A(_00325_),
    .Y(net222));
 INVx3_ASAP7_75t_R rebuffer224 (.A(_00326_),
    .Y(net224));
 INVx3_ASAP7_75t_R rebuffer225 (.A(_00327_),
    .Y(net225));
 INVx3_ASAP7_75t_R rebuffer226 (.A(_00328_),
    .Y(net226));
 INVx3_ASAP7_75t_R rebuffer227 (.A(_00329_),
    .Y(net227));
 INVx3_ASAP7_75t_R rebuffer228 (.A(_00330_),
    .Y(net228));
 INVx3_ASAP7_75t_R rebuffer229 (.A(_00331_),
    .Y(net229));
 BUFx5_ASAP7_75t_R rebuffer23 (.A(net1862),
    .Y(net23));
 INVx3_ASAP7_75t_R rebuffer230 (.A(_00332_),
    .Y(net230));
 INVx3_ASAP7_75t_R rebuffer231 (.A(net1962),
    .Y(net231));
 INVx3_ASAP7_75t_R rebuffer232 (.A(_00334_),
    .Y(net232));
 INVx3_ASAP7_75t_R rebuffer233 (.A(net2069),
    .Y(net233));
 INVx3_ASAP7_75t_R rebuffer234 (.A(_00336_),
    .Y(net234));
 INVx3_ASAP7_75t_R rebuffer235 (.A(net1989),
    .Y(net235));
 INVx3_ASAP7_75t_R rebuffer237 (.A(_00338_),
    .Y(net237));
 INVx3_ASAP7_75t_R rebuffer238 (.A(_00339_),
    .Y(net238));
 INVx3_ASAP7_75t_R rebuffer239 (.A(_00340_),
    .Y(net239));
 BUFx3_ASAP7_75t_R rebuffer2398 (.A(_01295_),
    .Y(net2398));
 INVx1_ASAP7_75t_R rebuffer2399 (.A(net764),
    .Y(net2399));
 BUFx3_ASAP7_75t_R rebuffer24 (.A(net1857),
    .Y(net24));
 INVx3_ASAP7_75t_R rebuffer240 (.A(net1981),
    .Y(net240));
 BUFx6f_ASAP7_75t_SL rebuffer2400 (.A(_02048_),
    .Y(net2400));
 BUFx5_ASAP7_75t_SL rebuffer2401 (.A(_02048_),
    .Y(net2401));
 INVx4_ASAP7_75t_SL rebuffer2402 (.A(_03370_),
    .Y(net2402));
 BUFx5_ASAP7_75t_SL rebuffer2403 (.A(net524),
    .Y(net2403));
 INVx3_ASAP7_75t_R rebuffer242 (.A(_00342_),
    .Y(net242));
 INVx3_ASAP7_75t_R rebuffer243 (.A(_00343_),
    .Y(net243));
 INVx4_ASAP7_75t_R rebuffer245 (.A(net1877),
    .Y(net245));
 INVx3_ASAP7_75t_R rebuffer247 (.A(_00345_),
    .Y(net247));
 INVx3_ASAP7_75t_R rebuffer248 (.A(net1976),
    .Y(net248));
 INVx3_ASAP7_75t_R rebuffer249 (.A(net1992),
    .Y(net249));
 INVx3_ASAP7_75t_R rebuffer250 (.A(net1994),
    .Y(net250));
 INVx3_ASAP7_75t_R rebuffer251 (.A(_00349_),
    .Y(net251));
 INVx3_ASAP7_75t_R rebuffer252 (.A(net1972),
    .Y(net252));
 BUFx4_ASAP7_75t_R rebuffer253 (.A(_01973_),
    .Y(net253));
 BUFx4_ASAP7_75t_R rebuffer254 (.A(_01974_),
    .Y(net254));
 BUFx4_ASAP7_75t_R rebuffer255 (.A(_01975_),
    .Y(net255));
 INVx3_ASAP7_75t_R rebuffer256 (.A(_00354_),
    .Y(net256));
 INVx2_ASAP7_75t_L rebuffer262 (.A(_00356_),
    .Y(net262));
 BUFx3_ASAP7_75t_SL rebuffer265 (.A(_01306_),
    .Y(net265));
 BUFx2_ASAP7_75t_SL rebuffer266 (.A(_01306_),
    .Y(net266));
 BUFx4_ASAP7_75t_R rebuffer267 (.A(_04416_),
    .Y(net267));
 INVx1_ASAP7_75t_R rebuffer269 (.A(_01855_),
    .Y(net269));
 BUFx5_ASAP7_75t_R rebuffer27 (.A(net1856),
    .Y(net27));
 INVx2_ASAP7_75t_R rebuffer271 (.A(net2168),
    .Y(net271));
 INVx2_ASAP7_75t_R rebuffer274 (.A(net2176),
    .Y(net274));
 BUFx2_ASAP7_75t_R rebuffer275 (.A(_01849_),
    .Y(net275));
 INVx2_ASAP7_75t_R rebuffer276 (.A(net2100),
    .Y(net276));
 INVx1_ASAP7_75t_R rebuffer277 (.A(net2180),
    .Y(net277));
 BUFx2_ASAP7_75t_R rebuffer279 (.A(_01852_),
    .Y(net279));
 BUFx5_ASAP7_75t_R rebuffer28 (.A(net56),
    .Y(net28));
 INVx2_ASAP7_75t_R rebuffer280 (.A(net2085),
    .Y(net280));
 INVx1_ASAP7_75t_R rebuffer281 (.A(net2102),
    .Y(net281));
 INVx1_ASAP7_75t_R rebuffer282 (.A(net281),
    .Y(net282));
 INVx1_ASAP7_75t_R rebuffer283 (.A(net282),
    .Y(net283));
 INVx2_ASAP7_75t_R rebuffer284 (.A(net2140),
    .Y(net284));
 INVx2_ASAP7_75t_R rebuffer285 (.A(_00658_),
    .Y(net285));
 INVx1_ASAP7_75t_R rebuffer286 (.A(net285),
    .Y(net286));
 BUFx2_ASAP7_75t_R rebuffer287 (.A(_01987_),
    .Y(net287));
 INVx1_ASAP7_75t_R rebuffer289 (.A(_01988_),
    .Y(net289));
 BUFx3_ASAP7_75t_R rebuffer29 (.A(net1865),
    .Y(net29));
 INVx2_ASAP7_75t_R rebuffer290 (.A(net2150),
    .Y(net290));
 INVx2_ASAP7_75t_R rebuffer293 (.A(_00666_),
    .Y(net293));
 BUFx2_ASAP7_75t_R rebuffer295 (.A(_00900_),
    .Y(net295));
 INVx2_ASAP7_75t_R rebuffer296 (.A(net2093),
    .Y(net296));
 INVx1_ASAP7_75t_R rebuffer297 (.A(net296),
    .Y(net297));
 INVx1_ASAP7_75t_R rebuffer298 (.A(net1990),
    .Y(net298));
 INVx2_ASAP7_75t_R rebuffer299 (.A(net298),
    .Y(net299));
 BUFx2_ASAP7_75t_R rebuffer300 (.A(_02002_),
    .Y(net300));
 INVx2_ASAP7_75t_R rebuffer301 (.A(_00903_),
    .Y(net301));
 INVx2_ASAP7_75t_R rebuffer302 (.A(net2118),
    .Y(net302));
 INVx1_ASAP7_75t_R rebuffer304 (.A(net2599),
    .Y(net304));
 INVx1_ASAP7_75t_R rebuffer307 (.A(net2040),
    .Y(net307));
 BUFx2_ASAP7_75t_R rebuffer308 (.A(net307),
    .Y(net308));
 BUFx2_ASAP7_75t_R rebuffer309 (.A(_01997_),
    .Y(net309));
 INVx1_ASAP7_75t_L rebuffer310 (.A(net2607),
    .Y(net310));
 INVx2_ASAP7_75t_R rebuffer311 (.A(_01998_),
    .Y(net311));
 INVx2_ASAP7_75t_R rebuffer312 (.A(_01144_),
    .Y(net312));
 INVx1_ASAP7_75t_R rebuffer313 (.A(net312),
    .Y(net313));
 INVx2_ASAP7_75t_R rebuffer314 (.A(_01145_),
    .Y(net314));
 INVx2_ASAP7_75t_R rebuffer319 (.A(net2142),
    .Y(net319));
 INVx1_ASAP7_75t_SL rebuffer324 (.A(net541),
    .Y(net761));
 BUFx6f_ASAP7_75t_SL rebuffer327 (.A(net327),
    .Y(net764));
 BUFx3_ASAP7_75t_R rebuffer33 (.A(net1867),
    .Y(net33));
 BUFx3_ASAP7_75t_R rebuffer330 (.A(net2101),
    .Y(net330));
 BUFx2_ASAP7_75t_SL rebuffer332 (.A(_02008_),
    .Y(net332));
 BUFx3_ASAP7_75t_R rebuffer334 (.A(_02033_),
    .Y(net334));
 BUFx12f_ASAP7_75t_SL rebuffer336 (.A(net1901),
    .Y(net336));
 INVx3_ASAP7_75t_SL rebuffer339 (.A(_03361_),
    .Y(net339));
 BUFx4_ASAP7_75t_R rebuffer34 (.A(net79),
    .Y(net34));
 BUFx6f_ASAP7_75t_SL rebuffer345 (.A(_02855_),
    .Y(net345));
 BUFx6f_ASAP7_75t_SL rebuffer347 (.A(_02855_),
    .Y(net347));
 BUFx3_ASAP7_75t_SL rebuffer348 (.A(_03364_),
    .Y(net348));
 BUFx3_ASAP7_75t_SL rebuffer349 (.A(_03881_),
    .Y(net349));
 BUFx3_ASAP7_75t_R rebuffer35 (.A(net1868),
    .Y(net35));
 BUFx3_ASAP7_75t_SL rebuffer350 (.A(_03881_),
    .Y(net350));
 INVx1_ASAP7_75t_R rebuffer353 (.A(_02543_),
    .Y(net353));
 INVx1_ASAP7_75t_R rebuffer354 (.A(_04433_),
    .Y(net354));
 INVx1_ASAP7_75t_R rebuffer355 (.A(net354),
    .Y(net355));
 INVx2_ASAP7_75t_R rebuffer356 (.A(_02544_),
    .Y(net356));
 BUFx5_ASAP7_75t_R rebuffer360 (.A(_02544_),
    .Y(net360));
 INVx2_ASAP7_75t_R rebuffer361 (.A(net356),
    .Y(net361));
 BUFx3_ASAP7_75t_R rebuffer362 (.A(_04417_),
    .Y(net362));
 INVx1_ASAP7_75t_R rebuffer363 (.A(_04548_),
    .Y(net363));
 INVx2_ASAP7_75t_R rebuffer364 (.A(net363),
    .Y(net364));
 INVx2_ASAP7_75t_R rebuffer365 (.A(_02823_),
    .Y(net365));
 INVx2_ASAP7_75t_R rebuffer367 (.A(_02759_),
    .Y(net367));
 INVx2_ASAP7_75t_R rebuffer368 (.A(net367),
    .Y(net368));
 INVx2_ASAP7_75t_L rebuffer371 (.A(net586),
    .Y(net371));
 BUFx3_ASAP7_75t_R rebuffer373 (.A(net381),
    .Y(net373));
 BUFx3_ASAP7_75t_R rebuffer374 (.A(net373),
    .Y(net374));
 BUFx4f_ASAP7_75t_R rebuffer375 (.A(net373),
    .Y(net375));
 INVx4_ASAP7_75t_R rebuffer376 (.A(net371),
    .Y(net376));
 INVx5_ASAP7_75t_R rebuffer377 (.A(net1913),
    .Y(net377));
 INVx4_ASAP7_75t_R rebuffer378 (.A(net1913),
    .Y(net378));
 INVx6_ASAP7_75t_R rebuffer379 (.A(net1913),
    .Y(net379));
 INVx2_ASAP7_75t_L rebuffer381 (.A(net1913),
    .Y(net381));
 INVx8_ASAP7_75t_R rebuffer382 (.A(net1913),
    .Y(net382));
 INVx1_ASAP7_75t_SL rebuffer386 (.A(net394),
    .Y(net386));
 BUFx2_ASAP7_75t_L rebuffer387 (.A(net389),
    .Y(net387));
 INVx2_ASAP7_75t_R rebuffer389 (.A(net386),
    .Y(net389));
 BUFx3_ASAP7_75t_L rebuffer393 (.A(net387),
    .Y(net393));
 INVx1_ASAP7_75t_SL rebuffer394 (.A(_02021_),
    .Y(net394));
 INVx1_ASAP7_75t_R rebuffer395 (.A(net394),
    .Y(net395));
 INVx1_ASAP7_75t_R rebuffer414 (.A(net614),
    .Y(net414));
 INVx1_ASAP7_75t_R rebuffer415 (.A(net414),
    .Y(net415));
 INVx3_ASAP7_75t_R rebuffer419 (.A(net389),
    .Y(net419));
 INVx1_ASAP7_75t_R rebuffer425 (.A(net419),
    .Y(net425));
 INVx2_ASAP7_75t_R rebuffer426 (.A(net425),
    .Y(net426));
 BUFx3_ASAP7_75t_R rebuffer441 (.A(net546),
    .Y(net441));
 INVx1_ASAP7_75t_R rebuffer443 (.A(net441),
    .Y(net443));
 INVx3_ASAP7_75t_R rebuffer444 (.A(net443),
    .Y(net444));
 INVx1_ASAP7_75t_R rebuffer445 (.A(_02021_),
    .Y(net445));
 INVx5_ASAP7_75t_R rebuffer447 (.A(net584),
    .Y(net447));
 INVx3_ASAP7_75t_R rebuffer451 (.A(_03368_),
    .Y(net451));
 INVx2_ASAP7_75t_SL rebuffer456 (.A(net469),
    .Y(net456));
 BUFx6f_ASAP7_75t_R rebuffer461 (.A(_02041_),
    .Y(net461));
 BUFx2_ASAP7_75t_R rebuffer462 (.A(net558),
    .Y(net462));
 INVx2_ASAP7_75t_R rebuffer464 (.A(net456),
    .Y(net464));
 BUFx4f_ASAP7_75t_R rebuffer465 (.A(net464),
    .Y(net465));
 INVx2_ASAP7_75t_R rebuffer466 (.A(net456),
    .Y(net466));
 INVx2_ASAP7_75t_R rebuffer467 (.A(net456),
    .Y(net467));
 BUFx2_ASAP7_75t_R rebuffer468 (.A(net466),
    .Y(net468));
 BUFx3_ASAP7_75t_R rebuffer469 (.A(net474),
    .Y(net469));
 BUFx3_ASAP7_75t_R rebuffer47 (.A(net538),
    .Y(net47));
 INVx2_ASAP7_75t_R rebuffer470 (.A(net456),
    .Y(net470));
 INVx6_ASAP7_75t_R rebuffer471 (.A(net456),
    .Y(net471));
 INVx1_ASAP7_75t_R rebuffer474 (.A(net447),
    .Y(net474));
 BUFx3_ASAP7_75t_R rebuffer475 (.A(net555),
    .Y(net475));
 INVx2_ASAP7_75t_R rebuffer476 (.A(_02397_),
    .Y(net476));
 INVx4_ASAP7_75t_R rebuffer478 (.A(_02397_),
    .Y(net478));
 BUFx5_ASAP7_75t_R rebuffer479 (.A(_02397_),
    .Y(net479));
 BUFx4_ASAP7_75t_R rebuffer480 (.A(net476),
    .Y(net480));
 BUFx5_ASAP7_75t_R rebuffer481 (.A(_03719_),
    .Y(net481));
 INVx1_ASAP7_75t_R rebuffer482 (.A(_03719_),
    .Y(net482));
 BUFx3_ASAP7_75t_R rebuffer484 (.A(net481),
    .Y(net484));
 BUFx5_ASAP7_75t_R rebuffer488 (.A(_03720_),
    .Y(net488));
 INVx1_ASAP7_75t_R rebuffer489 (.A(net482),
    .Y(net489));
 BUFx5_ASAP7_75t_SL rebuffer491 (.A(_02851_),
    .Y(net491));
 BUFx3_ASAP7_75t_L rebuffer492 (.A(_02851_),
    .Y(net492));
 BUFx3_ASAP7_75t_SL rebuffer493 (.A(_02851_),
    .Y(net493));
 INVx3_ASAP7_75t_SL rebuffer494 (.A(_02851_),
    .Y(net494));
 INVx3_ASAP7_75t_SL rebuffer495 (.A(_02851_),
    .Y(net495));
 BUFx4_ASAP7_75t_R rebuffer496 (.A(_03204_),
    .Y(net496));
 BUFx4_ASAP7_75t_R rebuffer497 (.A(_03204_),
    .Y(net497));
 BUFx4_ASAP7_75t_R rebuffer498 (.A(_03204_),
    .Y(net498));
 INVx4_ASAP7_75t_R rebuffer499 (.A(_03204_),
    .Y(net499));
 INVx4_ASAP7_75t_R rebuffer500 (.A(_03204_),
    .Y(net500));
 INVx4_ASAP7_75t_R rebuffer502 (.A(_03370_),
    .Y(net502));
 INVx4_ASAP7_75t_SL rebuffer507 (.A(_03370_),
    .Y(net507));
 BUFx3_ASAP7_75t_R rebuffer511 (.A(_04231_),
    .Y(net511));
 INVx4_ASAP7_75t_R rebuffer513 (.A(_04230_),
    .Y(net513));
 INVx3_ASAP7_75t_SL rebuffer515 (.A(_02048_),
    .Y(net515));
 INVx3_ASAP7_75t_SL rebuffer516 (.A(_02048_),
    .Y(net516));
 INVx3_ASAP7_75t_SL rebuffer521 (.A(_02048_),
    .Y(net521));
 INVx3_ASAP7_75t_SL rebuffer522 (.A(_02048_),
    .Y(net522));
 INVx2_ASAP7_75t_SL rebuffer524 (.A(_03877_),
    .Y(net524));
 BUFx4_ASAP7_75t_R rebuffer53 (.A(net55),
    .Y(net53));
 INVx2_ASAP7_75t_L rebuffer530 (.A(_03877_),
    .Y(net530));
 INVx4_ASAP7_75t_R rebuffer536 (.A(net1936),
    .Y(net536));
 INVx2_ASAP7_75t_R rebuffer538 (.A(net56),
    .Y(net538));
 INVx5_ASAP7_75t_R rebuffer539 (.A(net1936),
    .Y(net539));
 BUFx3_ASAP7_75t_R rebuffer54 (.A(net1866),
    .Y(net54));
 INVx4_ASAP7_75t_SL rebuffer541 (.A(net324),
    .Y(net541));
 INVx3_ASAP7_75t_R rebuffer546 (.A(net371),
    .Y(net546));
 BUFx5_ASAP7_75t_R rebuffer55 (.A(net79),
    .Y(net55));
 BUFx2_ASAP7_75t_SL rebuffer551 (.A(net551),
    .Y(net1285));
 BUFx2_ASAP7_75t_R rebuffer552 (.A(net386),
    .Y(net552));
 BUFx6f_ASAP7_75t_R rebuffer555 (.A(_03368_),
    .Y(net555));
 BUFx4_ASAP7_75t_R rebuffer558 (.A(net578),
    .Y(net558));
 BUFx3_ASAP7_75t_R rebuffer559 (.A(net464),
    .Y(net559));
 BUFx5_ASAP7_75t_R rebuffer56 (.A(net1855),
    .Y(net56));
 BUFx4_ASAP7_75t_R rebuffer564 (.A(net79),
    .Y(net564));
 BUFx2_ASAP7_75t_R rebuffer565 (.A(hdr_data[103]),
    .Y(net565));
 BUFx2_ASAP7_75t_R rebuffer566 (.A(hdr_data[106]),
    .Y(net566));
 INVx1_ASAP7_75t_SL rebuffer567 (.A(net1881),
    .Y(net567));
 BUFx2_ASAP7_75t_SL rebuffer568 (.A(hdr_data[80]),
    .Y(net568));
 BUFx2_ASAP7_75t_R rebuffer569 (.A(hdr_data[83]),
    .Y(net569));
 BUFx2_ASAP7_75t_SL rebuffer570 (.A(hdr_data[84]),
    .Y(net570));
 BUFx2_ASAP7_75t_R rebuffer571 (.A(hdr_data[85]),
    .Y(net571));
 BUFx2_ASAP7_75t_R rebuffer572 (.A(hdr_data[86]),
    .Y(net572));
 BUFx2_ASAP7_75t_SL rebuffer573 (.A(hdr_data[87]),
    .Y(net573));
 BUFx2_ASAP7_75t_L rebuffer574 (.A(_00355_),
    .Y(net574));
 INVx1_ASAP7_75t_R rebuffer577 (.A(_01990_),
    .Y(net577));
 INVx1_ASAP7_75t_R rebuffer578 (.A(net447),
    .Y(net578));
 INVx1_ASAP7_75t_R rebuffer579 (.A(net580),
    .Y(net579));
 INVx1_ASAP7_75t_R rebuffer580 (.A(_01301_),
    .Y(net580));
 INVx1_ASAP7_75t_R rebuffer581 (.A(_01296_),
    .Y(net581));
 INVx1_ASAP7_75t_R rebuffer582 (.A(_01314_),
    .Y(net582));
 BUFx3_ASAP7_75t_R rebuffer584 (.A(_02021_),
    .Y(net584));
 BUFx2_ASAP7_75t_L rebuffer586 (.A(_02021_),
    .Y(net586));
 BUFx3_ASAP7_75t_L rebuffer587 (.A(_02023_),
    .Y(net587));
 INVx1_ASAP7_75t_SL rebuffer588 (.A(net587),
    .Y(net588));
 INVx1_ASAP7_75t_R rebuffer589 (.A(net588),
    .Y(net589));
 INVx2_ASAP7_75t_R rebuffer590 (.A(_04766_),
    .Y(net590));
 INVx1_ASAP7_75t_R rebuffer591 (.A(net1895),
    .Y(net591));
 BUFx3_ASAP7_75t_L rebuffer594 (.A(_01993_),
    .Y(net594));
 BUFx3_ASAP7_75t_SL rebuffer596 (.A(_02709_),
    .Y(net596));
 BUFx3_ASAP7_75t_R rebuffer598 (.A(net378),
    .Y(net598));
 BUFx3_ASAP7_75t_R rebuffer599 (.A(net381),
    .Y(net599));
 BUFx3_ASAP7_75t_SL rebuffer600 (.A(_03364_),
    .Y(net600));
 BUFx5_ASAP7_75t_R rebuffer602 (.A(_02397_),
    .Y(net602));
 INVx1_ASAP7_75t_R rebuffer604 (.A(_02022_),
    .Y(net604));
 INVx1_ASAP7_75t_SL rebuffer605 (.A(_02515_),
    .Y(net605));
 BUFx2_ASAP7_75t_R rebuffer607 (.A(net466),
    .Y(net607));
 BUFx3_ASAP7_75t_R rebuffer608 (.A(net470),
    .Y(net608));
 BUFx2_ASAP7_75t_R rebuffer614 (.A(net395),
    .Y(net614));
 BUFx3_ASAP7_75t_R rebuffer616 (.A(net415),
    .Y(net616));
 BUFx6f_ASAP7_75t_SL rebuffer618 (.A(hdr_data[77]),
    .Y(net618));
 INVx3_ASAP7_75t_R rebuffer619 (.A(net451),
    .Y(net619));
 BUFx3_ASAP7_75t_L rebuffer620 (.A(_01848_),
    .Y(net620));
 BUFx5_ASAP7_75t_SL rebuffer622 (.A(_03879_),
    .Y(net622));
 BUFx3_ASAP7_75t_R rebuffer75 (.A(net1869),
    .Y(net75));
 BUFx3_ASAP7_75t_R rebuffer76 (.A(net84),
    .Y(net76));
 BUFx5_ASAP7_75t_R rebuffer77 (.A(net756),
    .Y(net77));
 BUFx2_ASAP7_75t_R rebuffer78 (.A(net79),
    .Y(net78));
 BUFx5_ASAP7_75t_R rebuffer79 (.A(net756),
    .Y(net79));
 BUFx3_ASAP7_75t_R rebuffer8 (.A(net538),
    .Y(net8));
 BUFx5_ASAP7_75t_R rebuffer84 (.A(net756),
    .Y(net84));
 BUFx3_ASAP7_75t_R rebuffer85 (.A(net77),
    .Y(net85));
 BUFx2_ASAP7_75t_R rebuffer86 (.A(net756),
    .Y(net86));
 BUFx4_ASAP7_75t_R rebuffer88 (.A(net756),
    .Y(net88));
 INVx1_ASAP7_75t_R rebuffer89 (.A(net756),
    .Y(net89));
 BUFx3_ASAP7_75t_R rebuffer9 (.A(net1861),
    .Y(net9));
 BUFx4_ASAP7_75t_R rebuffer91 (.A(net1),
    .Y(net91));
 INVx5_ASAP7_75t_R rebuffer92 (.A(net1936),
    .Y(net92));
 INVx4_ASAP7_75t_R rebuffer93 (.A(net1936),
    .Y(net93));
 BUFx3_ASAP7_75t_R rebuffer94 (.A(net1),
    .Y(net94));
 BUFx8_ASAP7_75t_R rebuffer96 (.A(net86),
    .Y(net96));
 BUFx3_ASAP7_75t_R rebuffer97 (.A(net756),
    .Y(net97));
 BUFx3_ASAP7_75t_R rebuffer99 (.A(test_mode),
    .Y(net99));
 SDFHx2_ASAP7_75t_L \ring_reset_n$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .D(_04799_),
    .QN(_01306_),
    .SE(net1871),
    .SI(_01197_));
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(net1845),
    .Y(scan_chain_0_in));
 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(net1846),
    .Y(scan_chain_1_in));
 BUFx2_ASAP7_75t_R scan_in_buffer_2 (.A(scan_in[2]),
    .Y(scan_chain_2_in));
 BUFx2_ASAP7_75t_R scan_in_buffer_3 (.A(scan_in[3]),
    .Y(scan_chain_3_in));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.sync_first$_DFF_P_  (.CLK(clknet_leaf_11_clk),
    .D(net755),
    .QN(_01324_));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.sync_second$_DFF_P_  (.CLK(clknet_leaf_10_clk),
    .D(_04822_),
    .QN(_01321_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[0]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00239_),
    .D(net2453),
    .SE(net1860),
    .SI(_00252_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[100]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00339_),
    .D(_02683_),
    .SE(net35),
    .SI(_00334_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[101]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00340_),
    .D(_02685_),
    .SE(net35),
    .SI(net1927));
 SDFHx1_ASAP7_75t_R \u_input.push_data[102]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00341_),
    .D(_02687_),
    .SE(net1868),
    .SI(_00346_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[103]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00342_),
    .D(_02689_),
    .SE(net1867),
    .SI(_00337_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[104]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00343_),
    .D(_02691_),
    .SE(net1867),
    .SI(net574));
 SDFHx1_ASAP7_75t_R \u_input.push_data[105]$_DFF_P_  (.CLK(clknet_leaf_6_clk),
    .QN(_00344_),
    .D(net2454),
    .SE(net54),
    .SI(net1924));
 SDFHx1_ASAP7_75t_R \u_input.push_data[106]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00345_),
    .D(_02695_),
    .SE(net1867),
    .SI(_00349_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[107]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00346_),
    .D(_02697_),
    .SE(net1868),
    .SI(_00347_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[108]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00347_),
    .D(_02699_),
    .SE(net1868),
    .SI(net1926));
 SDFHx1_ASAP7_75t_R \u_input.push_data[109]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00348_),
    .D(_02701_),
    .SE(net1868),
    .SI(_00357_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[10]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00249_),
    .D(net2444),
    .SE(net1861),
    .SI(_00283_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[110]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00349_),
    .D(_02703_),
    .SE(net1867),
    .SI(net286));
 SDFHx1_ASAP7_75t_R \u_input.push_data[111]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00350_),
    .D(_02705_),
    .SE(net1868),
    .SI(net2399));
 SDFHx1_ASAP7_75t_R \u_input.push_data[112]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_00351_),
    .D(net2446),
    .SE(net47),
    .SI(_01154_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[113]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_00352_),
    .D(net2552),
    .SE(net47),
    .SI(_00351_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[114]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_00353_),
    .D(net2533),
    .SE(net47),
    .SI(_00352_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[115]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00354_),
    .D(_02657_),
    .SE(net35),
    .SI(_01301_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[11]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00250_),
    .D(net2622),
    .SE(net1860),
    .SI(_00251_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[12]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00251_),
    .D(net2439),
    .SE(net1860),
    .SI(_00281_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[13]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00252_),
    .D(net2441),
    .SE(net1861),
    .SI(_00253_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[14]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00253_),
    .D(net2634),
    .SE(net1861),
    .SI(_00254_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[15]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00254_),
    .D(net2450),
    .SE(net1860),
    .SI(_00259_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[16]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00255_),
    .D(net2428),
    .SE(net1861),
    .SI(_00261_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[17]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00256_),
    .D(net2452),
    .SE(net1860),
    .SI(_00257_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[18]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00257_),
    .D(net2433),
    .SE(net1861),
    .SI(_00255_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[19]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00258_),
    .D(net2447),
    .SE(net1861),
    .SI(_00262_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[1]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00240_),
    .D(net2329),
    .SE(net1860),
    .SI(_00243_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[20]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00259_),
    .D(net2432),
    .SE(net1860),
    .SI(_00256_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[21]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00260_),
    .D(net2443),
    .SE(net1861),
    .SI(_00250_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[22]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00261_),
    .D(net2451),
    .SE(net1861),
    .SI(_00249_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[23]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00262_),
    .D(net2440),
    .SE(net1860),
    .SI(_00260_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[24]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00263_),
    .D(net2434),
    .SE(net1861),
    .SI(_00258_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[25]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00264_),
    .D(net2445),
    .SE(net9),
    .SI(_00303_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[26]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00265_),
    .D(net2437),
    .SE(net9),
    .SI(_00264_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[27]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00266_),
    .D(net2553),
    .SE(net9),
    .SI(_00311_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[28]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00267_),
    .D(net2629),
    .SE(net9),
    .SI(_00268_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[29]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00268_),
    .D(net2625),
    .SE(net9),
    .SI(_00271_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[2]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00241_),
    .D(net2333),
    .SE(net1860),
    .SI(_00240_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[30]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00269_),
    .D(net2627),
    .SE(net9),
    .SI(_00280_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[31]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00270_),
    .D(net2632),
    .SE(net9),
    .SI(_00265_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[32]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00271_),
    .D(net2550),
    .SE(net9),
    .SI(_00269_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[33]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00272_),
    .D(net2546),
    .SE(net9),
    .SI(_00275_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[34]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00273_),
    .D(net2562),
    .SE(net9),
    .SI(_00274_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[35]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00274_),
    .D(net2620),
    .SE(net9),
    .SI(_00277_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[36]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00275_),
    .D(net2559),
    .SE(net9),
    .SI(_00307_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[37]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00276_),
    .D(net2549),
    .SE(net9),
    .SI(_00273_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[38]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00277_),
    .D(net2557),
    .SE(net9),
    .SI(_00272_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[39]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00278_),
    .D(net2544),
    .SE(net9),
    .SI(_00298_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[3]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00242_),
    .D(net2325),
    .SE(net1860),
    .SI(_00239_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[40]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00279_),
    .D(net2540),
    .SE(net9),
    .SI(_00278_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[41]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00280_),
    .D(net2545),
    .SE(net1861),
    .SI(_00270_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[42]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00281_),
    .D(net2621),
    .SE(net1861),
    .SI(_00267_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[43]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00282_),
    .D(net2624),
    .SE(net1861),
    .SI(_00301_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[44]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00283_),
    .D(net2563),
    .SE(net1861),
    .SI(_00284_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[45]$_DFF_P_  (.CLK(clknet_leaf_2_clk),
    .QN(_00284_),
    .D(net2442),
    .SE(net1861),
    .SI(_00263_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[46]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00285_),
    .D(net2543),
    .SE(net1861),
    .SI(_00286_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[47]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00286_),
    .D(net2430),
    .SE(net1861),
    .SI(_01104_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[48]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00287_),
    .D(net2618),
    .SE(net1861),
    .SI(_00285_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[49]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00288_),
    .D(net2429),
    .SE(net1861),
    .SI(_00287_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[4]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00243_),
    .D(net2331),
    .SE(net1860),
    .SI(_00242_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[50]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00289_),
    .D(net2449),
    .SE(net1861),
    .SI(_00288_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[51]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00290_),
    .D(net2448),
    .SE(net1861),
    .SI(_00294_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[52]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00291_),
    .D(net2558),
    .SE(net1861),
    .SI(_00282_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[53]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00292_),
    .D(net2537),
    .SE(net1861),
    .SI(_00293_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[54]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00293_),
    .D(net2547),
    .SE(net1861),
    .SI(_00291_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[55]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00294_),
    .D(net2628),
    .SE(net1861),
    .SI(_00289_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[56]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00295_),
    .D(net2548),
    .SE(net1861),
    .SI(_00290_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[57]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00296_),
    .D(net2532),
    .SE(net9),
    .SI(_00297_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[58]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00297_),
    .D(net2539),
    .SE(net9),
    .SI(_00299_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[59]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00298_),
    .D(net2535),
    .SE(net9),
    .SI(_00296_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[5]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00244_),
    .D(net2321),
    .SE(net1860),
    .SI(_00247_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[60]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00299_),
    .D(net2531),
    .SE(net9),
    .SI(_00300_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[61]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00300_),
    .D(net2536),
    .SE(net1861),
    .SI(_00292_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[62]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00301_),
    .D(net2541),
    .SE(net1861),
    .SI(_00302_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[63]$_DFF_P_  (.CLK(clknet_leaf_3_clk),
    .QN(_00302_),
    .D(net2538),
    .SE(net15),
    .SI(_00295_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[64]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00303_),
    .D(net2561),
    .SE(net1860),
    .SI(_00266_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[65]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00304_),
    .D(net2623),
    .SE(net1860),
    .SI(_00308_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[66]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00305_),
    .D(net2626),
    .SE(net1860),
    .SI(_00248_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[67]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00306_),
    .D(net2560),
    .SE(net1860),
    .SI(_00309_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[68]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00307_),
    .D(net2554),
    .SE(net1860),
    .SI(_00306_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[69]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00308_),
    .D(net2436),
    .SE(net1860),
    .SI(_00305_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[6]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00245_),
    .D(net2339),
    .SE(net1860),
    .SI(net2389));
 SDFHx1_ASAP7_75t_R \u_input.push_data[70]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00309_),
    .D(net2556),
    .SE(net1860),
    .SI(_00310_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[71]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00310_),
    .D(net2431),
    .SE(net1860),
    .SI(_00304_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[72]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .QN(_00311_),
    .D(net2555),
    .SE(net1860),
    .SI(_00276_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[73]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_00312_),
    .D(net2534),
    .SE(net47),
    .SI(_00313_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[74]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_00313_),
    .D(net2542),
    .SE(net47),
    .SI(net2384));
 SDFHx1_ASAP7_75t_R \u_input.push_data[75]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_00314_),
    .D(net2460),
    .SE(net47),
    .SI(_00312_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[76]$_DFF_P_  (.CLK(clknet_leaf_5_clk),
    .QN(_00315_),
    .D(net2190),
    .SE(net47),
    .SI(_00314_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[77]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00316_),
    .D(_02626_),
    .SE(net35),
    .SI(_00317_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[78]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00317_),
    .D(_02629_),
    .SE(net35),
    .SI(_00335_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[79]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00318_),
    .D(_02632_),
    .SE(net35),
    .SI(_00333_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[7]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00246_),
    .D(net2337),
    .SE(net1860),
    .SI(net2567));
 SDFHx1_ASAP7_75t_R \u_input.push_data[80]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00319_),
    .D(_02635_),
    .SE(net33),
    .SI(_00330_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[81]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00320_),
    .D(_02638_),
    .SE(net35),
    .SI(_00339_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[82]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00321_),
    .D(_02641_),
    .SE(net33),
    .SI(_00327_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[83]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00322_),
    .D(_02644_),
    .SE(net33),
    .SI(_00324_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[84]$_DFF_P_  (.CLK(clknet_leaf_6_clk),
    .QN(_00323_),
    .D(_02647_),
    .SE(net33),
    .SI(_00360_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[85]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00324_),
    .D(_02650_),
    .SE(net33),
    .SI(_00332_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[86]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00325_),
    .D(_02653_),
    .SE(net33),
    .SI(_00326_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[87]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00326_),
    .D(_02656_),
    .SE(net33),
    .SI(net445));
 SDFHx1_ASAP7_75t_R \u_input.push_data[88]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00327_),
    .D(_02659_),
    .SE(net33),
    .SI(_00331_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[89]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00328_),
    .D(_02661_),
    .SE(net33),
    .SI(_00325_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[8]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00247_),
    .D(net2335),
    .SE(net1860),
    .SI(_00246_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[90]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00329_),
    .D(_02663_),
    .SE(net33),
    .SI(_00321_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[91]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00330_),
    .D(_02665_),
    .SE(net33),
    .SI(_00318_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[92]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00331_),
    .D(_02667_),
    .SE(net33),
    .SI(_00328_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[93]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00332_),
    .D(_02669_),
    .SE(net33),
    .SI(_00358_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[94]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00333_),
    .D(_02671_),
    .SE(net35),
    .SI(_00320_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[95]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00334_),
    .D(_02673_),
    .SE(net35),
    .SI(_00340_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[96]$_DFF_P_  (.CLK(clknet_leaf_7_clk),
    .QN(_00335_),
    .D(_02675_),
    .SE(net35),
    .SI(_00329_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[97]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00336_),
    .D(_02677_),
    .SE(net35),
    .SI(_00354_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[98]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00337_),
    .D(_02679_),
    .SE(net1867),
    .SI(_00338_));
 SDFHx1_ASAP7_75t_R \u_input.push_data[99]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00338_),
    .D(_02681_),
    .SE(net1867),
    .SI(net1889));
 SDFHx1_ASAP7_75t_R \u_input.push_data[9]$_DFF_P_  (.CLK(clknet_leaf_4_clk),
    .QN(_00248_),
    .D(net2438),
    .SE(net1860),
    .SI(_00244_));
 SDFHx1_ASAP7_75t_R \u_input.push_valid[0]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00355_),
    .D(_02713_),
    .SE(net1867),
    .SI(_00342_));
 SDFHx1_ASAP7_75t_R \u_input.push_valid[1]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00356_),
    .D(_02716_),
    .SE(net1867),
    .SI(_00343_));
 SDFHx1_ASAP7_75t_R \u_input.push_valid[2]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_00357_),
    .D(_02719_),
    .SE(net1867),
    .SI(_00356_));
 SDFHx1_ASAP7_75t_R \u_input.push_valid[3]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_00358_),
    .D(net2551),
    .SE(net33),
    .SI(_00319_));
 SDFHx1_ASAP7_75t_R \u_input.queue_busy[0]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_01156_),
    .D(_04404_),
    .SE(net1868),
    .SI(_00348_));
 SDFHx1_ASAP7_75t_R \u_input.queue_busy[1]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_01157_),
    .D(_04405_),
    .SE(net1868),
    .SI(net1925));
 SDFHx1_ASAP7_75t_R \u_input.queue_busy[2]$_DFF_P_  (.CLK(clknet_leaf_8_clk),
    .QN(_01158_),
    .D(_04408_),
    .SE(net35),
    .SI(_00341_));
 SDFHx1_ASAP7_75t_R \u_input.queue_busy[3]$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_01159_),
    .D(_04409_),
    .SE(net35),
    .SI(_00336_));
 SDFHx1_ASAP7_75t_R \u_input.ready$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_01303_),
    .D(_04794_),
    .SE(net55),
    .SI(_01287_));
 SDFHx1_ASAP7_75t_R \u_queue0.almost_full$_DFF_P_  (.CLK(clknet_leaf_12__01838_),
    .QN(_01297_),
    .D(_04778_),
    .SE(net35),
    .SI(net2564));
 SDFHx1_ASAP7_75t_R \u_queue0.count[0]$_DFF_P_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01251_),
    .D(_04586_),
    .SE(net54),
    .SI(_01256_));
 SDFHx1_ASAP7_75t_R \u_queue0.count[1]$_DFF_P_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01252_),
    .D(_04590_),
    .SE(net1866),
    .SI(_01255_));
 SDFHx1_ASAP7_75t_R \u_queue0.count[2]$_DFF_P_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01253_),
    .D(_04594_),
    .SE(net1866),
    .SI(_01252_));
 SDFHx1_ASAP7_75t_R \u_queue0.count[3]$_DFF_P_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01254_),
    .D(_04619_),
    .SE(net1866),
    .SI(_01251_));
 SDFHx1_ASAP7_75t_R \u_queue0.count[4]$_DFF_P_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01255_),
    .D(_04624_),
    .SE(net1866),
    .SI(_01254_));
 SDFHx1_ASAP7_75t_R \u_queue0.count[5]$_DFF_P_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01256_),
    .D(_04628_),
    .SE(net54),
    .SI(_01257_));
 SDFHx1_ASAP7_75t_R \u_queue0.count[6]$_DFF_P_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01257_),
    .D(_04655_),
    .SE(net54),
    .SI(_01149_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_00912_),
    .D(_03883_),
    .SE(net8),
    .SI(_01016_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01012_),
    .D(_04183_),
    .SE(net8),
    .SI(_01018_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01013_),
    .D(_04186_),
    .SE(net8),
    .SI(_01019_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01014_),
    .D(_04189_),
    .SE(net8),
    .SI(_01143_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01015_),
    .D(_04192_),
    .SE(net8),
    .SI(_01014_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01016_),
    .D(_04195_),
    .SE(net8),
    .SI(_01017_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01017_),
    .D(_04198_),
    .SE(net8),
    .SI(_01012_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01018_),
    .D(_04201_),
    .SE(net8),
    .SI(_01013_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01019_),
    .D(_04204_),
    .SE(net8),
    .SI(_01020_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01020_),
    .D(_04207_),
    .SE(net29),
    .SI(_01021_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01021_),
    .D(_04210_),
    .SE(net29),
    .SI(_01022_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00922_),
    .D(_03913_),
    .SE(net1865),
    .SI(_00932_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01022_),
    .D(_04213_),
    .SE(net29),
    .SI(_01023_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01023_),
    .D(_04216_),
    .SE(net29),
    .SI(_01024_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01024_),
    .D(_04219_),
    .SE(net29),
    .SI(_01026_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01025_),
    .D(_04222_),
    .SE(net29),
    .SI(_01035_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01026_),
    .D(_04225_),
    .SE(net29),
    .SI(_01027_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01027_),
    .D(_04228_),
    .SE(net29),
    .SI(_00915_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00923_),
    .D(_03916_),
    .SE(net1865),
    .SI(_01068_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00924_),
    .D(_03919_),
    .SE(net1865),
    .SI(_00925_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00925_),
    .D(_03922_),
    .SE(net1865),
    .SI(_01072_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00926_),
    .D(_03925_),
    .SE(net1865),
    .SI(_00934_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00927_),
    .D(_03928_),
    .SE(net1865),
    .SI(_00922_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_00928_),
    .D(_03931_),
    .SE(net1865),
    .SI(_01075_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_00929_),
    .D(_03934_),
    .SE(net1865),
    .SI(_01067_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00930_),
    .D(_03937_),
    .SE(net1864),
    .SI(_00949_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_00931_),
    .D(_03940_),
    .SE(net1865),
    .SI(_00927_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00913_),
    .D(_03886_),
    .SE(net29),
    .SI(_00914_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00932_),
    .D(_03943_),
    .SE(net1865),
    .SI(_00926_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00933_),
    .D(_03946_),
    .SE(net1864),
    .SI(_00941_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00934_),
    .D(_03949_),
    .SE(net1865),
    .SI(_00924_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00935_),
    .D(_03952_),
    .SE(net1865),
    .SI(_00940_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00936_),
    .D(_03955_),
    .SE(net29),
    .SI(_00937_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00937_),
    .D(_03958_),
    .SE(net1865),
    .SI(_00944_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00938_),
    .D(_03961_),
    .SE(net1864),
    .SI(_00931_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00939_),
    .D(_03964_),
    .SE(net1864),
    .SI(_00933_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00940_),
    .D(_03967_),
    .SE(net29),
    .SI(_00942_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00941_),
    .D(_03970_),
    .SE(net12),
    .SI(_00938_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00914_),
    .D(_03889_),
    .SE(net29),
    .SI(_00943_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00942_),
    .D(_03973_),
    .SE(net29),
    .SI(_00950_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00943_),
    .D(_03976_),
    .SE(net29),
    .SI(_00945_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00944_),
    .D(_03979_),
    .SE(net29),
    .SI(_00935_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00945_),
    .D(_03982_),
    .SE(net29),
    .SI(_00923_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00946_),
    .D(_03985_),
    .SE(net29),
    .SI(_00936_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00947_),
    .D(_03988_),
    .SE(net12),
    .SI(_00956_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00948_),
    .D(_03991_),
    .SE(net1864),
    .SI(_00930_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00949_),
    .D(_03994_),
    .SE(net1864),
    .SI(_00939_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00950_),
    .D(_03997_),
    .SE(net29),
    .SI(_00953_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00951_),
    .D(_04000_),
    .SE(net12),
    .SI(_00947_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00915_),
    .D(_03892_),
    .SE(net29),
    .SI(_00913_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00952_),
    .D(_04003_),
    .SE(net29),
    .SI(_00951_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00953_),
    .D(_04006_),
    .SE(net29),
    .SI(_00952_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00954_),
    .D(_04009_),
    .SE(net12),
    .SI(_00959_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00955_),
    .D(_04012_),
    .SE(net12),
    .SI(_00958_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00956_),
    .D(_04015_),
    .SE(net12),
    .SI(_00954_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00957_),
    .D(_04018_),
    .SE(net12),
    .SI(_00919_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00958_),
    .D(_04021_),
    .SE(net12),
    .SI(_00960_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00959_),
    .D(_04024_),
    .SE(net12),
    .SI(_00955_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00960_),
    .D(_04027_),
    .SE(net12),
    .SI(_00957_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00961_),
    .D(_04030_),
    .SE(net12),
    .SI(_00969_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00916_),
    .D(_03895_),
    .SE(net12),
    .SI(_00963_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00962_),
    .D(_04033_),
    .SE(net12),
    .SI(_00916_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00963_),
    .D(_04036_),
    .SE(net12),
    .SI(_00970_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00964_),
    .D(_04039_),
    .SE(net12),
    .SI(_00965_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00965_),
    .D(_04042_),
    .SE(net12),
    .SI(_00967_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00966_),
    .D(_04045_),
    .SE(net12),
    .SI(_00964_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00967_),
    .D(_04048_),
    .SE(net12),
    .SI(_00971_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00968_),
    .D(_04051_),
    .SE(net1864),
    .SI(_00921_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00969_),
    .D(_04054_),
    .SE(net12),
    .SI(_00962_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00970_),
    .D(_04057_),
    .SE(net12),
    .SI(_00974_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00971_),
    .D(_04060_),
    .SE(net12),
    .SI(_00976_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00917_),
    .D(_03898_),
    .SE(net12),
    .SI(_00961_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00972_),
    .D(_04063_),
    .SE(net12),
    .SI(_00973_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00973_),
    .D(_04066_),
    .SE(net11),
    .SI(_00979_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00974_),
    .D(_04069_),
    .SE(net12),
    .SI(_00966_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00975_),
    .D(_04072_),
    .SE(net12),
    .SI(_00972_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00976_),
    .D(_04075_),
    .SE(net12),
    .SI(_00975_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00977_),
    .D(_04078_),
    .SE(net1864),
    .SI(_00968_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00978_),
    .D(_04081_),
    .SE(net11),
    .SI(_00983_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00979_),
    .D(_04084_),
    .SE(net11),
    .SI(_00982_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00980_),
    .D(_04087_),
    .SE(net15),
    .SI(_01123_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00981_),
    .D(_04090_),
    .SE(net11),
    .SI(_01116_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_00918_),
    .D(_03901_),
    .SE(net12),
    .SI(_00948_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00982_),
    .D(_04093_),
    .SE(net11),
    .SI(_00978_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00983_),
    .D(_04096_),
    .SE(net11),
    .SI(_00999_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00984_),
    .D(_04099_),
    .SE(net15),
    .SI(_01124_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00985_),
    .D(_04102_),
    .SE(net1864),
    .SI(_00989_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00986_),
    .D(_04105_),
    .SE(net15),
    .SI(_00981_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00987_),
    .D(_04108_),
    .SE(net15),
    .SI(_00995_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00988_),
    .D(_04111_),
    .SE(net15),
    .SI(_00987_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00989_),
    .D(_04114_),
    .SE(net1864),
    .SI(_00996_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00990_),
    .D(_04117_),
    .SE(net11),
    .SI(_00998_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00991_),
    .D(_04120_),
    .SE(net1864),
    .SI(_00992_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00919_),
    .D(_03904_),
    .SE(net12),
    .SI(_00917_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00992_),
    .D(_04123_),
    .SE(net1864),
    .SI(_00985_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00993_),
    .D(_04126_),
    .SE(net11),
    .SI(_00990_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00994_),
    .D(_04129_),
    .SE(net11),
    .SI(_00993_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00995_),
    .D(_04132_),
    .SE(net15),
    .SI(_00986_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00996_),
    .D(_04135_),
    .SE(net1864),
    .SI(_00977_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00997_),
    .D(_04138_),
    .SE(net11),
    .SI(_00994_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00998_),
    .D(_04141_),
    .SE(net11),
    .SI(_00988_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_00999_),
    .D(_04144_),
    .SE(net11),
    .SI(_01315_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01000_),
    .D(_04147_),
    .SE(net11),
    .SI(_01001_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01001_),
    .D(_04150_),
    .SE(net11),
    .SI(_01003_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00920_),
    .D(_03907_),
    .SE(net1864),
    .SI(_00918_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01002_),
    .D(_04153_),
    .SE(net11),
    .SI(_01000_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01003_),
    .D(_04156_),
    .SE(net11),
    .SI(_01004_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01004_),
    .D(_04159_),
    .SE(net11),
    .SI(_01008_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01005_),
    .D(_04162_),
    .SE(net11),
    .SI(_01317_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01006_),
    .D(_04165_),
    .SE(net11),
    .SI(_00997_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01007_),
    .D(_04168_),
    .SE(net11),
    .SI(_01006_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01008_),
    .D(_04171_),
    .SE(net11),
    .SI(_01009_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01009_),
    .D(_04174_),
    .SE(net11),
    .SI(_01010_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01010_),
    .D(_04177_),
    .SE(net11),
    .SI(_01011_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01011_),
    .D(_04180_),
    .SE(net11),
    .SI(_01007_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_00921_),
    .D(_03910_),
    .SE(net1864),
    .SI(_01082_));
 SDFHx1_ASAP7_75t_R \u_queue0.head_valid$_DFF_P_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01317_),
    .D(net2459),
    .SE(net11),
    .SI(net2456));
 SDFHx1_ASAP7_75t_R \u_queue0.in_flight$_DFF_P_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01316_),
    .D(_04815_),
    .SE(net11),
    .SI(_01005_));
 SDFHx1_ASAP7_75t_R \u_queue0.read_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01150_),
    .D(_04369_),
    .SE(net538),
    .SI(_01029_));
 SDFHx1_ASAP7_75t_R \u_queue0.read_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01151_),
    .D(_04373_),
    .SE(net538),
    .SI(_01152_));
 SDFHx1_ASAP7_75t_R \u_queue0.read_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01152_),
    .D(_04376_),
    .SE(net538),
    .SI(_01150_));
 SDFHx1_ASAP7_75t_R \u_queue0.read_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01153_),
    .D(_04380_),
    .SE(net538),
    .SI(_01151_));
 SDFHx1_ASAP7_75t_R \u_queue0.read_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01154_),
    .D(_04383_),
    .SE(net538),
    .SI(_01155_));
 SDFHx1_ASAP7_75t_R \u_queue0.read_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01155_),
    .D(_04385_),
    .SE(net538),
    .SI(net1877));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01028_),
    .D(_04232_),
    .SE(net23),
    .SI(_01131_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01128_),
    .D(_04332_),
    .SE(net1865),
    .SI(_01140_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01129_),
    .D(_04333_),
    .SE(net23),
    .SI(_01061_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01130_),
    .D(_04334_),
    .SE(net1865),
    .SI(_01031_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01131_),
    .D(_04335_),
    .SE(net23),
    .SI(_01129_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01132_),
    .D(_04336_),
    .SE(net8),
    .SI(net1847));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01133_),
    .D(_04337_),
    .SE(net1865),
    .SI(_01015_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01134_),
    .D(_04338_),
    .SE(net8),
    .SI(_01137_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01135_),
    .D(_04339_),
    .SE(net8),
    .SI(_01142_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01136_),
    .D(_04340_),
    .SE(net538),
    .SI(_01139_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01137_),
    .D(_04341_),
    .SE(net8),
    .SI(_01132_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01038_),
    .D(_04242_),
    .SE(net23),
    .SI(_00928_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01138_),
    .D(_04342_),
    .SE(net1865),
    .SI(_01133_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01139_),
    .D(_04343_),
    .SE(net538),
    .SI(_01134_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01140_),
    .D(_04344_),
    .SE(net1865),
    .SI(_01141_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01141_),
    .D(_04345_),
    .SE(net1865),
    .SI(_01030_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01142_),
    .D(_04346_),
    .SE(net8),
    .SI(_00912_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01143_),
    .D(_04347_),
    .SE(net538),
    .SI(_01136_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01039_),
    .D(_04243_),
    .SE(net23),
    .SI(_01038_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01040_),
    .D(_04244_),
    .SE(net23),
    .SI(_01043_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01041_),
    .D(_04245_),
    .SE(net23),
    .SI(_01056_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01042_),
    .D(_04246_),
    .SE(net23),
    .SI(_01051_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01043_),
    .D(_04247_),
    .SE(net1862),
    .SI(_01044_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01044_),
    .D(_04248_),
    .SE(net1862),
    .SI(_01042_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01045_),
    .D(_04249_),
    .SE(net1863),
    .SI(_01050_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01046_),
    .D(_04250_),
    .SE(net1863),
    .SI(_01049_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01047_),
    .D(_04251_),
    .SE(net23),
    .SI(_00178_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01029_),
    .D(_04233_),
    .SE(net23),
    .SI(_01028_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01048_),
    .D(_04252_),
    .SE(net1862),
    .SI(_01040_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01049_),
    .D(_04253_),
    .SE(net1863),
    .SI(_01045_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01050_),
    .D(_04254_),
    .SE(net1862),
    .SI(_01048_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01051_),
    .D(_04255_),
    .SE(net23),
    .SI(_01047_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01052_),
    .D(_04256_),
    .SE(net23),
    .SI(_01074_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01053_),
    .D(_04257_),
    .SE(net23),
    .SI(_01052_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01054_),
    .D(_04258_),
    .SE(net14),
    .SI(_01055_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01055_),
    .D(_04259_),
    .SE(net14),
    .SI(_01065_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01056_),
    .D(_04260_),
    .SE(net23),
    .SI(_01039_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01057_),
    .D(_04261_),
    .SE(net23),
    .SI(net2565));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01030_),
    .D(_04234_),
    .SE(net1865),
    .SI(_01138_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01058_),
    .D(_04262_),
    .SE(net23),
    .SI(_01069_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01059_),
    .D(_04263_),
    .SE(net23),
    .SI(_01034_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01060_),
    .D(_04264_),
    .SE(net23),
    .SI(_01076_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01061_),
    .D(_04265_),
    .SE(net23),
    .SI(_01059_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01062_),
    .D(_04266_),
    .SE(net23),
    .SI(_01063_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01063_),
    .D(_04267_),
    .SE(net23),
    .SI(_01060_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01064_),
    .D(_04268_),
    .SE(net14),
    .SI(_01078_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01065_),
    .D(_04269_),
    .SE(net14),
    .SI(_01077_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01066_),
    .D(_04270_),
    .SE(net23),
    .SI(_01058_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01067_),
    .D(_04271_),
    .SE(net23),
    .SI(_01053_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01031_),
    .D(_04235_),
    .SE(net1865),
    .SI(_01128_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01068_),
    .D(_04272_),
    .SE(net1865),
    .SI(_01032_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01069_),
    .D(_04273_),
    .SE(net23),
    .SI(_01057_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01070_),
    .D(_04274_),
    .SE(net14),
    .SI(_01079_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01071_),
    .D(_04275_),
    .SE(net14),
    .SI(_01080_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01072_),
    .D(_04276_),
    .SE(net23),
    .SI(_01041_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01073_),
    .D(_04277_),
    .SE(net14),
    .SI(_01081_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01074_),
    .D(_04278_),
    .SE(net23),
    .SI(_01054_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01075_),
    .D(_04279_),
    .SE(net23),
    .SI(_00929_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01076_),
    .D(_04280_),
    .SE(net1865),
    .SI(_01066_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01077_),
    .D(_04281_),
    .SE(net14),
    .SI(_01064_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01032_),
    .D(_04236_),
    .SE(net1865),
    .SI(_01033_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01078_),
    .D(_04282_),
    .SE(net14),
    .SI(_01083_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01079_),
    .D(_04283_),
    .SE(net14),
    .SI(_01071_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01080_),
    .D(_04284_),
    .SE(net14),
    .SI(_01037_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01081_),
    .D(_04285_),
    .SE(net14),
    .SI(_01086_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01082_),
    .D(_04286_),
    .SE(net1864),
    .SI(_00920_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01083_),
    .D(_04287_),
    .SE(net14),
    .SI(_01070_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01084_),
    .D(_04288_),
    .SE(net14),
    .SI(_01085_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01085_),
    .D(_04289_),
    .SE(net14),
    .SI(_01125_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01086_),
    .D(_04290_),
    .SE(net1863),
    .SI(_01084_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01087_),
    .D(_04291_),
    .SE(net14),
    .SI(_01122_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01033_),
    .D(_04237_),
    .SE(net1865),
    .SI(_01025_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01088_),
    .D(_04292_),
    .SE(net15),
    .SI(_01097_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01089_),
    .D(_04293_),
    .SE(net14),
    .SI(_01088_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01090_),
    .D(_04294_),
    .SE(net14),
    .SI(_01093_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01091_),
    .D(_04295_),
    .SE(net14),
    .SI(_01106_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01092_),
    .D(_04296_),
    .SE(net15),
    .SI(_01119_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01093_),
    .D(_04297_),
    .SE(net14),
    .SI(_01115_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01094_),
    .D(_04298_),
    .SE(net14),
    .SI(_01087_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01095_),
    .D(_04299_),
    .SE(net15),
    .SI(_01092_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01096_),
    .D(_04300_),
    .SE(net15),
    .SI(_01117_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01097_),
    .D(_04301_),
    .SE(net15),
    .SI(_01099_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01034_),
    .D(_04238_),
    .SE(net23),
    .SI(_01062_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01098_),
    .D(_04302_),
    .SE(net14),
    .SI(_01089_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01099_),
    .D(_04303_),
    .SE(net15),
    .SI(_01095_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01100_),
    .D(_04304_),
    .SE(net14),
    .SI(_01103_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01101_),
    .D(_04305_),
    .SE(net14),
    .SI(_01105_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01102_),
    .D(_04306_),
    .SE(net14),
    .SI(_01114_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_01103_),
    .D(_04307_),
    .SE(net14),
    .SI(_01113_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01104_),
    .D(_04308_),
    .SE(net14),
    .SI(_01111_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01105_),
    .D(_04309_),
    .SE(net14),
    .SI(_01036_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01106_),
    .D(_04310_),
    .SE(net14),
    .SI(_01098_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01107_),
    .D(_04311_),
    .SE(net14),
    .SI(_01090_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_6__01838_),
    .QN(_01035_),
    .D(_04239_),
    .SE(net1865),
    .SI(_01130_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01108_),
    .D(_04312_),
    .SE(net14),
    .SI(_01112_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_01109_),
    .D(_04313_),
    .SE(net14),
    .SI(_01108_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01110_),
    .D(_04314_),
    .SE(net14),
    .SI(_01100_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01111_),
    .D(_04315_),
    .SE(net14),
    .SI(_01110_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01112_),
    .D(_04316_),
    .SE(net14),
    .SI(_01101_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01113_),
    .D(_04317_),
    .SE(net14),
    .SI(_01102_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_01114_),
    .D(_04318_),
    .SE(net14),
    .SI(_01109_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01115_),
    .D(_04319_),
    .SE(net14),
    .SI(_01094_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01116_),
    .D(_04320_),
    .SE(net15),
    .SI(_00984_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01117_),
    .D(_04321_),
    .SE(net15),
    .SI(_01120_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01036_),
    .D(_04240_),
    .SE(net1863),
    .SI(_01046_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01118_),
    .D(_04322_),
    .SE(net1864),
    .SI(_01121_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01119_),
    .D(_04323_),
    .SE(net15),
    .SI(_01096_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01120_),
    .D(_04324_),
    .SE(net15),
    .SI(net2630));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01121_),
    .D(_04325_),
    .SE(net1864),
    .SI(_00991_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01122_),
    .D(_04326_),
    .SE(net14),
    .SI(_01091_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01123_),
    .D(_04327_),
    .SE(net15),
    .SI(_01126_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01124_),
    .D(_04328_),
    .SE(net15),
    .SI(_00980_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01125_),
    .D(_04329_),
    .SE(net14),
    .SI(_01127_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01126_),
    .D(_04330_),
    .SE(net1864),
    .SI(_01118_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_3__01838_),
    .QN(_01127_),
    .D(_04331_),
    .SE(net14),
    .SI(_01107_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_4__01838_),
    .QN(_01037_),
    .D(_04241_),
    .SE(net1863),
    .SI(_01073_));
 SDFHx1_ASAP7_75t_R \u_queue0.skid_valid$_DFF_P_  (.CLK(clknet_leaf_1__01838_),
    .QN(_01315_),
    .D(_04814_),
    .SE(net11),
    .SI(_01316_));
 SDFHx1_ASAP7_75t_R \u_queue0.stored$_DFF_P_  (.CLK(clknet_leaf_8__01838_),
    .QN(_01318_),
    .D(_04819_),
    .SE(net8),
    .SI(_01135_));
 fakeregfile_64x64 \u_queue0.u_high.u_macro  (.rdata_out({_01837_,
    _01836_,
    _01835_,
    _01834_,
    _01833_,
    _01832_,
    _01831_,
    _01830_,
    _01829_,
    _01828_,
    _01827_,
    _01826_,
    _01825_,
    _01824_,
    _01823_,
    _01822_,
    _01821_,
    _01820_,
    _01819_,
    _01818_,
    _01817_,
    _01816_,
    _01815_,
    _01814_,
    _01813_,
    _01812_,
    _01811_,
    _01810_,
    _01809_,
    _01808_,
    _01807_,
    _01806_,
    _01805_,
    _01804_,
    _01803_,
    _01802_,
    _01801_,
    _01800_,
    _01799_,
    _01798_,
    _01797_,
    _01796_,
    _01795_,
    _01794_,
    _01793_,
    _01792_,
    _01791_,
    _01790_,
    _01789_,
    _01788_,
    _01787_,
    _01786_,
    _01785_,
    _01784_,
    _01783_,
    _01782_,
    _01781_,
    _01780_,
    _01779_,
    _01778_,
    _01777_,
    _01776_,
    _01775_,
    _01774_}),
    .wdata_in({net1333,
    net1332,
    net1331,
    net1330,
    net1329,
    net1327,
    net1325,
    net1323,
    net1322,
    net1324,
    net1326,
    net1328,
    net2583,
    _01975_,
    _01974_,
    _01973_,
    net252,
    net2021,
    net250,
    net249,
    net248,
    net2020,
    _01966_,
    net2010,
    net2581,
    net2488,
    net2582,
    net1974,
    net2018,
    net2486,
    net1985,
    net2492,
    net2588,
    net231,
    net2485,
    net2466,
    net2586,
    net2072,
    net2487,
    net2479,
    net2411,
    net2475,
    _01946_,
    net2034,
    net2419,
    net2075,
    net2022,
    _01941_,
    net2574,
    net208,
    net207,
    _01937_,
    _01936_,
    _01935_,
    _01934_,
    net2509,
    net2416,
    net2508,
    net2413,
    net2424,
    net2414,
    net2503,
    net2415,
    net2410}),
    .raddr_in({_02014_,
    _02013_,
    net2182,
    _02011_,
    net319,
    _02009_}),
    .waddr_in({net2502,
    net2425,
    net2421,
    net2420,
    net2496,
    net2507}),
    .wmask_in({net1836,
    net1834,
    net1832,
    net1830,
    net1828,
    net1826,
    net1824,
    net1822,
    net1820,
    net1818,
    net1816,
    net1814,
    net1812,
    net1810,
    net1808,
    net1806,
    net1804,
    net1802,
    net1800,
    net1798,
    net1796,
    net1794,
    net1792,
    net1790,
    net1788,
    net1786,
    net1784,
    net1782,
    net1781,
    net1783,
    net1785,
    net1787,
    net1789,
    net1791,
    net1793,
    net1795,
    net1797,
    net1799,
    net1801,
    net1803,
    net1805,
    net1807,
    net1809,
    net1811,
    net1813,
    net1815,
    net1817,
    net1819,
    net1821,
    net1823,
    net1825,
    net1827,
    net1829,
    net1831,
    net1833,
    net1835,
    net1837,
    net1838,
    net1839,
    net1840,
    net1841,
    net1842,
    net1843,
    net1844}),
    .wen_in(_02006_),
    .ren_in(net2617),
    .wclk(memory_clock_0),
    .rclk(memory_clock_0));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1322  (.L(net1322));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1323  (.L(net1323));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1324  (.L(net1324));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1325  (.L(net1325));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1326  (.L(net1326));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1327  (.L(net1327));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1328  (.L(net1328));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1329  (.L(net1329));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1330  (.L(net1330));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1331  (.L(net1331));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1332  (.L(net1332));
 TIELOx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1333  (.L(net1333));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1781  (.H(net1781));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1782  (.H(net1782));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1783  (.H(net1783));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1784  (.H(net1784));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1785  (.H(net1785));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1786  (.H(net1786));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1787  (.H(net1787));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1788  (.H(net1788));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1789  (.H(net1789));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1790  (.H(net1790));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1791  (.H(net1791));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1792  (.H(net1792));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1793  (.H(net1793));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1794  (.H(net1794));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1795  (.H(net1795));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1796  (.H(net1796));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1797  (.H(net1797));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1798  (.H(net1798));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1799  (.H(net1799));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1800  (.H(net1800));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1801  (.H(net1801));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1802  (.H(net1802));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1803  (.H(net1803));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1804  (.H(net1804));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1805  (.H(net1805));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1806  (.H(net1806));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1807  (.H(net1807));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1808  (.H(net1808));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1809  (.H(net1809));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1810  (.H(net1810));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1811  (.H(net1811));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1812  (.H(net1812));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1813  (.H(net1813));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1814  (.H(net1814));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1815  (.H(net1815));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1816  (.H(net1816));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1817  (.H(net1817));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1818  (.H(net1818));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1819  (.H(net1819));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1820  (.H(net1820));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1821  (.H(net1821));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1822  (.H(net1822));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1823  (.H(net1823));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1824  (.H(net1824));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1825  (.H(net1825));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1826  (.H(net1826));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1827  (.H(net1827));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1828  (.H(net1828));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1829  (.H(net1829));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1830  (.H(net1830));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1831  (.H(net1831));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1832  (.H(net1832));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1833  (.H(net1833));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1834  (.H(net1834));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1835  (.H(net1835));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1836  (.H(net1836));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1837  (.H(net1837));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1838  (.H(net1838));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1839  (.H(net1839));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1840  (.H(net1840));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1841  (.H(net1841));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1842  (.H(net1842));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1843  (.H(net1843));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_high.u_macro_1844  (.H(net1844));
 fakeregfile_64x64 \u_queue0.u_low.u_macro  (.rdata_out({_01773_,
    _01772_,
    _01771_,
    _01770_,
    _01769_,
    _01768_,
    _01767_,
    _01766_,
    _01765_,
    _01764_,
    _01763_,
    _01762_,
    _01761_,
    _01760_,
    _01759_,
    _01758_,
    _01757_,
    _01756_,
    _01755_,
    _01754_,
    _01753_,
    _01752_,
    _01751_,
    _01750_,
    _01749_,
    _01748_,
    _01747_,
    _01746_,
    _01745_,
    _01744_,
    _01743_,
    _01742_,
    _01741_,
    _01740_,
    _01739_,
    _01738_,
    _01737_,
    _01736_,
    _01735_,
    _01734_,
    _01733_,
    _01732_,
    _01731_,
    _01730_,
    _01729_,
    _01728_,
    _01727_,
    _01726_,
    _01725_,
    _01724_,
    _01723_,
    _01722_,
    _01721_,
    _01720_,
    _01719_,
    _01718_,
    _01717_,
    _01716_,
    _01715_,
    _01714_,
    _01713_,
    _01712_,
    _01711_,
    _01710_}),
    .wdata_in({net2516,
    net192,
    net191,
    net2522,
    net2606,
    net2525,
    net2526,
    net186,
    net2592,
    net2611,
    net2614,
    net182,
    net181,
    net2521,
    net2520,
    net2596,
    net2505,
    net2590,
    net2595,
    net2500,
    net173,
    net2524,
    net171,
    net170,
    net2616,
    net168,
    net167,
    net166,
    net165,
    net164,
    net2598,
    net2002,
    net2517,
    net2097,
    net2094,
    net2091,
    net2031,
    net2527,
    net2511,
    net1997,
    net2008,
    net2096,
    net2095,
    net2519,
    net2092,
    net2098,
    net2107,
    net2495,
    net2515,
    net2601,
    net2082,
    net1999,
    net2099,
    net2090,
    net2006,
    net2004,
    net2079,
    net2023,
    net1983,
    net2026,
    net2028,
    net2025,
    net2024,
    net2029}),
    .raddr_in({_02014_,
    _02013_,
    net2138,
    _02011_,
    net319,
    _02009_}),
    .waddr_in({_02020_,
    net2128,
    _02018_,
    _02017_,
    net2126,
    net2132}),
    .wmask_in({net1708,
    net1706,
    net1704,
    net1702,
    net1700,
    net1698,
    net1696,
    net1694,
    net1692,
    net1690,
    net1688,
    net1686,
    net1684,
    net1682,
    net1680,
    net1678,
    net1676,
    net1674,
    net1672,
    net1670,
    net1668,
    net1666,
    net1664,
    net1662,
    net1660,
    net1658,
    net1656,
    net1654,
    net1653,
    net1655,
    net1657,
    net1659,
    net1661,
    net1663,
    net1665,
    net1667,
    net1669,
    net1671,
    net1673,
    net1675,
    net1677,
    net1679,
    net1681,
    net1683,
    net1685,
    net1687,
    net1689,
    net1691,
    net1693,
    net1695,
    net1697,
    net1699,
    net1701,
    net1703,
    net1705,
    net1707,
    net1709,
    net1710,
    net1711,
    net1712,
    net1713,
    net1714,
    net1715,
    net1716}),
    .wen_in(_02006_),
    .ren_in(net2593),
    .wclk(memory_clock_1),
    .rclk(memory_clock_1));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1653  (.H(net1653));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1654  (.H(net1654));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1655  (.H(net1655));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1656  (.H(net1656));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1657  (.H(net1657));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1658  (.H(net1658));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1659  (.H(net1659));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1660  (.H(net1660));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1661  (.H(net1661));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1662  (.H(net1662));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1663  (.H(net1663));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1664  (.H(net1664));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1665  (.H(net1665));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1666  (.H(net1666));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1667  (.H(net1667));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1668  (.H(net1668));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1669  (.H(net1669));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1670  (.H(net1670));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1671  (.H(net1671));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1672  (.H(net1672));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1673  (.H(net1673));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1674  (.H(net1674));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1675  (.H(net1675));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1676  (.H(net1676));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1677  (.H(net1677));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1678  (.H(net1678));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1679  (.H(net1679));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1680  (.H(net1680));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1681  (.H(net1681));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1682  (.H(net1682));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1683  (.H(net1683));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1684  (.H(net1684));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1685  (.H(net1685));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1686  (.H(net1686));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1687  (.H(net1687));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1688  (.H(net1688));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1689  (.H(net1689));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1690  (.H(net1690));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1691  (.H(net1691));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1692  (.H(net1692));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1693  (.H(net1693));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1694  (.H(net1694));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1695  (.H(net1695));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1696  (.H(net1696));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1697  (.H(net1697));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1698  (.H(net1698));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1699  (.H(net1699));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1700  (.H(net1700));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1701  (.H(net1701));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1702  (.H(net1702));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1703  (.H(net1703));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1704  (.H(net1704));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1705  (.H(net1705));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1706  (.H(net1706));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1707  (.H(net1707));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1708  (.H(net1708));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1709  (.H(net1709));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1710  (.H(net1710));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1711  (.H(net1711));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1712  (.H(net1712));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1713  (.H(net1713));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1714  (.H(net1714));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1715  (.H(net1715));
 TIEHIx1_ASAP7_75t_L \u_queue0.u_low.u_macro_1716  (.H(net1716));
 SDFHx1_ASAP7_75t_R \u_queue0.write_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01144_),
    .D(_04350_),
    .SE(net8),
    .SI(_01145_));
 SDFHx1_ASAP7_75t_R \u_queue0.write_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01145_),
    .D(_04352_),
    .SE(net8),
    .SI(_01318_));
 SDFHx1_ASAP7_75t_R \u_queue0.write_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01146_),
    .D(_04357_),
    .SE(net8),
    .SI(_01144_));
 SDFHx1_ASAP7_75t_R \u_queue0.write_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01147_),
    .D(_04361_),
    .SE(net54),
    .SI(_01146_));
 SDFHx1_ASAP7_75t_R \u_queue0.write_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01148_),
    .D(_04364_),
    .SE(net54),
    .SI(_01147_));
 SDFHx1_ASAP7_75t_R \u_queue0.write_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_10__01838_),
    .QN(_01149_),
    .D(_04366_),
    .SE(net54),
    .SI(_01148_));
 SDFHx1_ASAP7_75t_R \u_queue1.almost_full$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01298_),
    .D(_04781_),
    .SE(net78),
    .SI(_01265_));
 SDFHx1_ASAP7_75t_R \u_queue1.count[0]$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01265_),
    .D(_04680_),
    .SE(net78),
    .SI(_00904_));
 SDFHx1_ASAP7_75t_R \u_queue1.count[1]$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01266_),
    .D(_04681_),
    .SE(net78),
    .SI(net1892));
 SDFHx1_ASAP7_75t_R \u_queue1.count[2]$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01267_),
    .D(_04682_),
    .SE(net78),
    .SI(_01266_));
 SDFHx1_ASAP7_75t_R \u_queue1.count[3]$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01268_),
    .D(_04685_),
    .SE(net78),
    .SI(_01269_));
 SDFHx1_ASAP7_75t_R \u_queue1.count[4]$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01269_),
    .D(_04686_),
    .SE(net78),
    .SI(_00659_));
 SDFHx1_ASAP7_75t_R \u_queue1.count[5]$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01270_),
    .D(_04691_),
    .SE(net78),
    .SI(_01268_));
 SDFHx1_ASAP7_75t_R \u_queue1.count[6]$_DFF_P_  (.CLK(clknet_leaf_15__01838_),
    .QN(_01271_),
    .D(_04694_),
    .SE(net78),
    .SI(_01270_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00424_),
    .D(_02857_),
    .SE(net1873),
    .SI(_00648_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00524_),
    .D(_03157_),
    .SE(net94),
    .SI(_00647_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00525_),
    .D(_03160_),
    .SE(net94),
    .SI(_00543_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00526_),
    .D(_03163_),
    .SE(net91),
    .SI(_00531_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00527_),
    .D(_03166_),
    .SE(net94),
    .SI(_00643_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00528_),
    .D(_03169_),
    .SE(net1873),
    .SI(_00532_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00529_),
    .D(_03172_),
    .SE(net1873),
    .SI(_00528_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00530_),
    .D(_03175_),
    .SE(net1873),
    .SI(_00424_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00531_),
    .D(_03178_),
    .SE(net94),
    .SI(_00529_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00532_),
    .D(_03181_),
    .SE(net1873),
    .SI(_00530_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00533_),
    .D(_03184_),
    .SE(net91),
    .SI(_00526_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00434_),
    .D(_02887_),
    .SE(net1),
    .SI(_00426_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00534_),
    .D(_03187_),
    .SE(net94),
    .SI(_00541_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00535_),
    .D(_03190_),
    .SE(net94),
    .SI(_00533_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00536_),
    .D(_03193_),
    .SE(net91),
    .SI(_00535_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00537_),
    .D(_03196_),
    .SE(net91),
    .SI(_00536_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00538_),
    .D(_03199_),
    .SE(net91),
    .SI(_00537_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00539_),
    .D(_03202_),
    .SE(net91),
    .SI(_00538_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00435_),
    .D(_02890_),
    .SE(net91),
    .SI(_00427_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00436_),
    .D(_02893_),
    .SE(net91),
    .SI(_00437_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00437_),
    .D(_02896_),
    .SE(net91),
    .SI(_00435_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00438_),
    .D(_02899_),
    .SE(net91),
    .SI(_00443_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00439_),
    .D(_02902_),
    .SE(net91),
    .SI(_00440_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00440_),
    .D(_02905_),
    .SE(net91),
    .SI(_00441_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00441_),
    .D(_02908_),
    .SE(net91),
    .SI(_00436_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00442_),
    .D(_02911_),
    .SE(net91),
    .SI(_00576_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00443_),
    .D(_02914_),
    .SE(net91),
    .SI(_00567_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00425_),
    .D(_02860_),
    .SE(net91),
    .SI(_00434_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00444_),
    .D(_02917_),
    .SE(net91),
    .SI(_00446_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00445_),
    .D(_02920_),
    .SE(net92),
    .SI(_00447_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00446_),
    .D(_02923_),
    .SE(net91),
    .SI(_00439_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00447_),
    .D(_02926_),
    .SE(net92),
    .SI(_00450_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00448_),
    .D(_02929_),
    .SE(net91),
    .SI(_00444_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00449_),
    .D(_02932_),
    .SE(net92),
    .SI(_00451_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00450_),
    .D(_02935_),
    .SE(net92),
    .SI(_00575_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00451_),
    .D(_02938_),
    .SE(net92),
    .SI(_00448_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00452_),
    .D(_02941_),
    .SE(net92),
    .SI(_00455_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00453_),
    .D(_02944_),
    .SE(net92),
    .SI(_00458_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00426_),
    .D(_02863_),
    .SE(net91),
    .SI(_00574_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00454_),
    .D(_02947_),
    .SE(net92),
    .SI(_00453_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00455_),
    .D(_02950_),
    .SE(net92),
    .SI(_00449_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00456_),
    .D(_02953_),
    .SE(net92),
    .SI(_00454_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00457_),
    .D(_02956_),
    .SE(net92),
    .SI(_00456_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00458_),
    .D(_02959_),
    .SE(net92),
    .SI(_00452_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00459_),
    .D(_02962_),
    .SE(net92),
    .SI(_00457_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00460_),
    .D(_02965_),
    .SE(net92),
    .SI(_00580_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00461_),
    .D(_02968_),
    .SE(net92),
    .SI(_00460_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00462_),
    .D(_02971_),
    .SE(net92),
    .SI(_00459_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00463_),
    .D(_02974_),
    .SE(net92),
    .SI(_00462_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00427_),
    .D(_02866_),
    .SE(net91),
    .SI(_00425_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00464_),
    .D(_02977_),
    .SE(net92),
    .SI(_00463_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00465_),
    .D(_02980_),
    .SE(net92),
    .SI(_00546_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00466_),
    .D(_02983_),
    .SE(net93),
    .SI(_00464_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00467_),
    .D(_02986_),
    .SE(net93),
    .SI(_00466_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00468_),
    .D(_02989_),
    .SE(net93),
    .SI(_00472_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00469_),
    .D(_02992_),
    .SE(net93),
    .SI(_00468_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00470_),
    .D(_02995_),
    .SE(net93),
    .SI(_00469_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00471_),
    .D(_02998_),
    .SE(net93),
    .SI(_00470_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00472_),
    .D(_03001_),
    .SE(net93),
    .SI(_00467_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00473_),
    .D(_03004_),
    .SE(net93),
    .SI(_00475_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00428_),
    .D(_02869_),
    .SE(net93),
    .SI(_00471_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00474_),
    .D(_03007_),
    .SE(net93),
    .SI(_00428_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00475_),
    .D(_03010_),
    .SE(net93),
    .SI(_00474_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00476_),
    .D(_03013_),
    .SE(net93),
    .SI(_00477_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00477_),
    .D(_03016_),
    .SE(net93),
    .SI(_00473_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00478_),
    .D(_03019_),
    .SE(net93),
    .SI(_00480_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00479_),
    .D(_03022_),
    .SE(net93),
    .SI(_00478_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00480_),
    .D(_03025_),
    .SE(net93),
    .SI(_00476_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00481_),
    .D(_03028_),
    .SE(net93),
    .SI(_00630_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00482_),
    .D(_03031_),
    .SE(net93),
    .SI(_00479_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00483_),
    .D(_03034_),
    .SE(net93),
    .SI(_00631_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00429_),
    .D(_02872_),
    .SE(net93),
    .SI(_00483_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00484_),
    .D(_03037_),
    .SE(net536),
    .SI(_00487_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00485_),
    .D(_03040_),
    .SE(net536),
    .SI(_00482_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00486_),
    .D(_03043_),
    .SE(net536),
    .SI(_00485_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00487_),
    .D(_03046_),
    .SE(net536),
    .SI(_00633_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00488_),
    .D(_03049_),
    .SE(net536),
    .SI(_00638_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00489_),
    .D(_03052_),
    .SE(net536),
    .SI(_01310_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00490_),
    .D(_03055_),
    .SE(net536),
    .SI(_00488_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00491_),
    .D(_03058_),
    .SE(net536),
    .SI(_01307_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00492_),
    .D(_03061_),
    .SE(net536),
    .SI(_00493_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00493_),
    .D(_03064_),
    .SE(net536),
    .SI(_00495_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00430_),
    .D(_02875_),
    .SE(net539),
    .SI(_00494_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00494_),
    .D(_03067_),
    .SE(net536),
    .SI(_01309_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00495_),
    .D(_03070_),
    .SE(net1852),
    .SI(_00497_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00496_),
    .D(_03073_),
    .SE(net539),
    .SI(_00430_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00497_),
    .D(_03076_),
    .SE(net536),
    .SI(_00498_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00498_),
    .D(_03079_),
    .SE(net536),
    .SI(_00499_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00499_),
    .D(_03082_),
    .SE(net536),
    .SI(_00500_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00500_),
    .D(_03085_),
    .SE(net536),
    .SI(_00501_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00501_),
    .D(_03088_),
    .SE(net536),
    .SI(_00502_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00502_),
    .D(_03091_),
    .SE(net1852),
    .SI(_00503_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00503_),
    .D(_03094_),
    .SE(net1852),
    .SI(_00508_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00431_),
    .D(_02878_),
    .SE(net539),
    .SI(_00496_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00504_),
    .D(_03097_),
    .SE(net539),
    .SI(_00505_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00505_),
    .D(_03100_),
    .SE(net539),
    .SI(_00506_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00506_),
    .D(_03103_),
    .SE(net539),
    .SI(_00432_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00507_),
    .D(_03106_),
    .SE(net539),
    .SI(_00504_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00508_),
    .D(_03109_),
    .SE(net539),
    .SI(_00509_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00509_),
    .D(_03112_),
    .SE(net539),
    .SI(_00510_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00510_),
    .D(_03115_),
    .SE(net539),
    .SI(_00511_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00511_),
    .D(_03118_),
    .SE(net539),
    .SI(_00517_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00512_),
    .D(_03121_),
    .SE(net539),
    .SI(_00507_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00513_),
    .D(_03124_),
    .SE(net539),
    .SI(_00512_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00432_),
    .D(_02881_),
    .SE(net539),
    .SI(_00433_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00514_),
    .D(_03127_),
    .SE(net539),
    .SI(_00513_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00515_),
    .D(_03130_),
    .SE(net539),
    .SI(_00522_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00516_),
    .D(_03133_),
    .SE(net539),
    .SI(_00514_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00517_),
    .D(_03136_),
    .SE(net539),
    .SI(_00518_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00518_),
    .D(_03139_),
    .SE(net539),
    .SI(_00521_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00519_),
    .D(_03142_),
    .SE(net539),
    .SI(_00515_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00520_),
    .D(_03145_),
    .SE(net539),
    .SI(_00516_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00521_),
    .D(_03148_),
    .SE(net539),
    .SI(_00622_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00522_),
    .D(_03151_),
    .SE(net539),
    .SI(_00520_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00523_),
    .D(_03154_),
    .SE(net539),
    .SI(_00519_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00433_),
    .D(_02884_),
    .SE(net539),
    .SI(_00431_));
 SDFHx1_ASAP7_75t_R \u_queue1.head_valid$_DFF_P_  (.CLK(clknet_leaf_24__01838_),
    .QN(_01309_),
    .D(_04803_),
    .SE(net536),
    .SI(net2457));
 SDFHx1_ASAP7_75t_R \u_queue1.in_flight$_DFF_P_  (.CLK(clknet_leaf_24__01838_),
    .QN(_01308_),
    .D(_04802_),
    .SE(net536),
    .SI(_00489_));
 SDFHx1_ASAP7_75t_R \u_queue1.read_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00662_),
    .D(_03343_),
    .SE(net1873),
    .SI(_00910_));
 SDFHx1_ASAP7_75t_R \u_queue1.read_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00663_),
    .D(_03347_),
    .SE(net1873),
    .SI(_00664_));
 SDFHx1_ASAP7_75t_R \u_queue1.read_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00664_),
    .D(_03350_),
    .SE(net1873),
    .SI(_00657_));
 SDFHx1_ASAP7_75t_R \u_queue1.read_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00665_),
    .D(_03354_),
    .SE(net1873),
    .SI(net1891));
 SDFHx1_ASAP7_75t_R \u_queue1.read_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00666_),
    .D(_03357_),
    .SE(net1873),
    .SI(_00665_));
 SDFHx1_ASAP7_75t_R \u_queue1.read_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00667_),
    .D(_03359_),
    .SE(net1873),
    .SI(_00666_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00540_),
    .D(_03206_),
    .SE(net1873),
    .SI(_00524_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00640_),
    .D(_03306_),
    .SE(net94),
    .SI(_00534_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00641_),
    .D(_03307_),
    .SE(net94),
    .SI(_00642_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00642_),
    .D(_03308_),
    .SE(net94),
    .SI(_00663_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00643_),
    .D(_03309_),
    .SE(net94),
    .SI(_00640_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00644_),
    .D(_03310_),
    .SE(net1873),
    .SI(_00540_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00645_),
    .D(_03311_),
    .SE(net1873),
    .SI(_00650_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00646_),
    .D(_03312_),
    .SE(net1873),
    .SI(_00649_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00647_),
    .D(_03313_),
    .SE(net94),
    .SI(_00525_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00648_),
    .D(_03314_),
    .SE(net1873),
    .SI(_00646_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00649_),
    .D(_03315_),
    .SE(net1873),
    .SI(_00660_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00550_),
    .D(_03216_),
    .SE(net94),
    .SI(_00564_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00650_),
    .D(_03316_),
    .SE(net1873),
    .SI(_00644_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00651_),
    .D(_03317_),
    .SE(net1873),
    .SI(_00653_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00652_),
    .D(_03318_),
    .SE(net1873),
    .SI(_00651_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00653_),
    .D(_03319_),
    .SE(net1873),
    .SI(_00655_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00654_),
    .D(_03320_),
    .SE(net94),
    .SI(_00527_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00655_),
    .D(_03321_),
    .SE(net1873),
    .SI(_00645_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00551_),
    .D(_03217_),
    .SE(net96),
    .SI(_00882_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00552_),
    .D(_03218_),
    .SE(net96),
    .SI(_00555_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00553_),
    .D(_03219_),
    .SE(net96),
    .SI(_00557_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00554_),
    .D(_03220_),
    .SE(net96),
    .SI(_00556_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00555_),
    .D(_03221_),
    .SE(net96),
    .SI(_00558_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00556_),
    .D(_03222_),
    .SE(net94),
    .SI(_00559_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00557_),
    .D(_03223_),
    .SE(net94),
    .SI(_00554_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00558_),
    .D(_03224_),
    .SE(net96),
    .SI(_00550_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00559_),
    .D(_03225_),
    .SE(net94),
    .SI(_00551_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00541_),
    .D(_03207_),
    .SE(net94),
    .SI(_00542_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00560_),
    .D(_03226_),
    .SE(net1853),
    .SI(_00569_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00561_),
    .D(_03227_),
    .SE(net1851),
    .SI(_00548_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00562_),
    .D(_03228_),
    .SE(net96),
    .SI(_00566_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00563_),
    .D(_03229_),
    .SE(net1853),
    .SI(_00571_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00564_),
    .D(_03230_),
    .SE(net94),
    .SI(_00553_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00565_),
    .D(_03231_),
    .SE(net1851),
    .SI(_00544_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00566_),
    .D(_03232_),
    .SE(net94),
    .SI(_00552_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00567_),
    .D(_03233_),
    .SE(net91),
    .SI(_00442_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00568_),
    .D(_03234_),
    .SE(net1851),
    .SI(_00563_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00569_),
    .D(_03235_),
    .SE(net1851),
    .SI(_00570_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00542_),
    .D(_03208_),
    .SE(net94),
    .SI(_00641_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00570_),
    .D(_03236_),
    .SE(net1851),
    .SI(_00561_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00571_),
    .D(_03237_),
    .SE(net1851),
    .SI(_00562_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00572_),
    .D(_03238_),
    .SE(net1851),
    .SI(_00568_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00573_),
    .D(_03239_),
    .SE(net91),
    .SI(_00438_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00574_),
    .D(_03240_),
    .SE(net91),
    .SI(_00573_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00575_),
    .D(_03241_),
    .SE(net92),
    .SI(_00565_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00576_),
    .D(_03242_),
    .SE(net91),
    .SI(_00577_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00577_),
    .D(_03243_),
    .SE(net1851),
    .SI(_00445_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00578_),
    .D(_03244_),
    .SE(net1851),
    .SI(_00579_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00579_),
    .D(_03245_),
    .SE(net92),
    .SI(_00461_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00543_),
    .D(_03209_),
    .SE(net94),
    .SI(_00654_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00580_),
    .D(_03246_),
    .SE(net1851),
    .SI(_00582_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00581_),
    .D(_03247_),
    .SE(net1851),
    .SI(_00587_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00582_),
    .D(_03248_),
    .SE(net1851),
    .SI(_00547_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00583_),
    .D(_03249_),
    .SE(net1851),
    .SI(_00581_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00584_),
    .D(_03250_),
    .SE(net1851),
    .SI(_00585_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00585_),
    .D(_03251_),
    .SE(net1851),
    .SI(_00586_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00586_),
    .D(_03252_),
    .SE(net1851),
    .SI(_00629_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00587_),
    .D(_03253_),
    .SE(net1851),
    .SI(_00588_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00588_),
    .D(_03254_),
    .SE(net1851),
    .SI(_00560_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00589_),
    .D(_03255_),
    .SE(net93),
    .SI(_00591_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00544_),
    .D(_03210_),
    .SE(net92),
    .SI(_00578_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00590_),
    .D(_03256_),
    .SE(net1851),
    .SI(_00549_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00591_),
    .D(_03257_),
    .SE(net93),
    .SI(_00429_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00592_),
    .D(_03258_),
    .SE(net1851),
    .SI(_00590_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00593_),
    .D(_03259_),
    .SE(net1851),
    .SI(_00589_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00594_),
    .D(_03260_),
    .SE(net1851),
    .SI(_00595_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00595_),
    .D(_03261_),
    .SE(net1851),
    .SI(_00592_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00596_),
    .D(_03262_),
    .SE(net1853),
    .SI(_00598_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00597_),
    .D(_03263_),
    .SE(net1853),
    .SI(_00599_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00598_),
    .D(_03264_),
    .SE(net1852),
    .SI(_00606_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00599_),
    .D(_03265_),
    .SE(net1852),
    .SI(_00603_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00545_),
    .D(_03211_),
    .SE(net1851),
    .SI(_00465_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00600_),
    .D(_03266_),
    .SE(net1853),
    .SI(_00597_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00601_),
    .D(_03267_),
    .SE(net1852),
    .SI(_00600_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00602_),
    .D(_03268_),
    .SE(net1852),
    .SI(_00605_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00603_),
    .D(_03269_),
    .SE(net1853),
    .SI(_00594_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00604_),
    .D(_03270_),
    .SE(net1853),
    .SI(_00608_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00605_),
    .D(_03271_),
    .SE(net1853),
    .SI(_00596_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00606_),
    .D(_03272_),
    .SE(net1853),
    .SI(_00601_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00607_),
    .D(_03273_),
    .SE(net1853),
    .SI(_00604_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00608_),
    .D(_03274_),
    .SE(net1853),
    .SI(_00602_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00609_),
    .D(_03275_),
    .SE(net1853),
    .SI(_00610_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00546_),
    .D(_03212_),
    .SE(net92),
    .SI(_00584_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00610_),
    .D(_03276_),
    .SE(net1852),
    .SI(_00607_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00611_),
    .D(_03277_),
    .SE(net1853),
    .SI(_00609_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00612_),
    .D(_03278_),
    .SE(net1853),
    .SI(_00632_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00613_),
    .D(_03279_),
    .SE(net1852),
    .SI(_00611_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00614_),
    .D(_03280_),
    .SE(net1853),
    .SI(_00617_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00615_),
    .D(_03281_),
    .SE(net1853),
    .SI(_00637_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00616_),
    .D(_03282_),
    .SE(net1853),
    .SI(_00615_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00617_),
    .D(_03283_),
    .SE(net1853),
    .SI(_00612_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00618_),
    .D(_03284_),
    .SE(net1853),
    .SI(_00616_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00619_),
    .D(_03285_),
    .SE(net1853),
    .SI(_00626_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_20__01838_),
    .QN(_00547_),
    .D(_03213_),
    .SE(net92),
    .SI(_00545_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00620_),
    .D(_03286_),
    .SE(net1853),
    .SI(_00618_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00621_),
    .D(_03287_),
    .SE(net1853),
    .SI(_00619_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00622_),
    .D(_03288_),
    .SE(net1853),
    .SI(_00624_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00623_),
    .D(_03289_),
    .SE(net1853),
    .SI(_00628_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00624_),
    .D(_03290_),
    .SE(net1852),
    .SI(_00627_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00625_),
    .D(_03291_),
    .SE(net1852),
    .SI(_00620_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00626_),
    .D(_03292_),
    .SE(net1852),
    .SI(_00625_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00627_),
    .D(_03293_),
    .SE(net1852),
    .SI(_00621_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00628_),
    .D(_03294_),
    .SE(net1852),
    .SI(_00614_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00629_),
    .D(_03295_),
    .SE(net1851),
    .SI(_00593_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00548_),
    .D(_03214_),
    .SE(net1853),
    .SI(_00572_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00630_),
    .D(_03296_),
    .SE(net1852),
    .SI(_00635_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00631_),
    .D(_03297_),
    .SE(net1852),
    .SI(_00481_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00632_),
    .D(_03298_),
    .SE(net1852),
    .SI(_00613_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00633_),
    .D(_03299_),
    .SE(net1852),
    .SI(_00639_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00634_),
    .D(_03300_),
    .SE(net1852),
    .SI(_00623_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00635_),
    .D(_03301_),
    .SE(net93),
    .SI(_00484_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00636_),
    .D(_03302_),
    .SE(net1852),
    .SI(_00490_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00637_),
    .D(_03303_),
    .SE(net1852),
    .SI(_00634_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00638_),
    .D(_03304_),
    .SE(net1852),
    .SI(_00492_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_24__01838_),
    .QN(_00639_),
    .D(_03305_),
    .SE(net536),
    .SI(_00636_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_22__01838_),
    .QN(_00549_),
    .D(_03215_),
    .SE(net1853),
    .SI(_00583_));
 SDFHx1_ASAP7_75t_R \u_queue1.skid_valid$_SDFF_PP0_  (.CLK(clknet_leaf_24__01838_),
    .QN(_01307_),
    .D(_04801_),
    .SE(net536),
    .SI(_01308_));
 SDFHx1_ASAP7_75t_R \u_queue1.stored$_DFF_P_  (.CLK(clknet_leaf_24__01838_),
    .QN(_01310_),
    .D(_04804_),
    .SE(net536),
    .SI(_00486_));
 fakeregfile_64x64 \u_queue1.u_high.u_macro  (.rdata_out({_01581_,
    _01580_,
    _01579_,
    _01578_,
    _01577_,
    _01576_,
    _01575_,
    _01574_,
    _01573_,
    _01572_,
    _01571_,
    _01570_,
    _01569_,
    _01568_,
    _01567_,
    _01566_,
    _01565_,
    _01564_,
    _01563_,
    _01562_,
    _01561_,
    _01560_,
    _01559_,
    _01558_,
    _01557_,
    _01556_,
    _01555_,
    _01554_,
    _01553_,
    _01552_,
    _01551_,
    _01550_,
    _01549_,
    _01548_,
    _01547_,
    _01546_,
    _01545_,
    _01544_,
    _01543_,
    _01542_,
    _01541_,
    _01540_,
    _01539_,
    _01538_,
    _01537_,
    _01536_,
    _01535_,
    _01534_,
    _01533_,
    _01532_,
    _01531_,
    _01530_,
    _01529_,
    _01528_,
    _01527_,
    _01526_,
    _01525_,
    _01524_,
    _01523_,
    _01522_,
    _01521_,
    _01520_,
    _01519_,
    _01518_}),
    .wdata_in({net1321,
    net1320,
    net1319,
    net1318,
    net1317,
    net1315,
    net1313,
    net1311,
    net1310,
    net1312,
    net1314,
    net1316,
    net1941,
    net255,
    net254,
    net253,
    _01972_,
    net2012,
    _01970_,
    _01969_,
    _01968_,
    net2015,
    net245,
    net1995,
    net2000,
    _01963_,
    net1954,
    net1958,
    net2013,
    _01959_,
    net1966,
    net2612,
    net1970,
    _01955_,
    net1957,
    net2587,
    net1967,
    net1943,
    net1948,
    net1955,
    net2470,
    net2057,
    net220,
    net218,
    net2605,
    net1953,
    net1965,
    net211,
    net2608,
    _01939_,
    _01938_,
    net206,
    net205,
    net2465,
    net203,
    net202,
    net201,
    net200,
    net199,
    net198,
    net197,
    net196,
    net195,
    net194}),
    .raddr_in({net2528,
    net2130,
    _01981_,
    _01980_,
    net2160,
    net2152}),
    .waddr_in({net2501,
    net2594,
    net287,
    net2497,
    net284,
    net281}),
    .wmask_in({net1772,
    net1770,
    net1768,
    net1766,
    net1764,
    net1762,
    net1760,
    net1758,
    net1756,
    net1754,
    net1752,
    net1750,
    net1748,
    net1746,
    net1744,
    net1742,
    net1740,
    net1738,
    net1736,
    net1734,
    net1732,
    net1730,
    net1728,
    net1726,
    net1724,
    net1722,
    net1720,
    net1718,
    net1717,
    net1719,
    net1721,
    net1723,
    net1725,
    net1727,
    net1729,
    net1731,
    net1733,
    net1735,
    net1737,
    net1739,
    net1741,
    net1743,
    net1745,
    net1747,
    net1749,
    net1751,
    net1753,
    net1755,
    net1757,
    net1759,
    net1761,
    net1763,
    net1765,
    net1767,
    net1769,
    net1771,
    net1773,
    net1774,
    net1775,
    net1776,
    net1777,
    net1778,
    net1779,
    net1780}),
    .wen_in(net1878),
    .ren_in(net330),
    .wclk(memory_clock_2),
    .rclk(memory_clock_2));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1310  (.L(net1310));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1311  (.L(net1311));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1312  (.L(net1312));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1313  (.L(net1313));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1314  (.L(net1314));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1315  (.L(net1315));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1316  (.L(net1316));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1317  (.L(net1317));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1318  (.L(net1318));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1319  (.L(net1319));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1320  (.L(net1320));
 TIELOx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1321  (.L(net1321));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1717  (.H(net1717));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1718  (.H(net1718));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1719  (.H(net1719));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1720  (.H(net1720));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1721  (.H(net1721));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1722  (.H(net1722));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1723  (.H(net1723));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1724  (.H(net1724));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1725  (.H(net1725));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1726  (.H(net1726));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1727  (.H(net1727));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1728  (.H(net1728));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1729  (.H(net1729));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1730  (.H(net1730));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1731  (.H(net1731));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1732  (.H(net1732));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1733  (.H(net1733));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1734  (.H(net1734));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1735  (.H(net1735));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1736  (.H(net1736));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1737  (.H(net1737));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1738  (.H(net1738));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1739  (.H(net1739));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1740  (.H(net1740));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1741  (.H(net1741));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1742  (.H(net1742));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1743  (.H(net1743));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1744  (.H(net1744));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1745  (.H(net1745));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1746  (.H(net1746));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1747  (.H(net1747));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1748  (.H(net1748));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1749  (.H(net1749));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1750  (.H(net1750));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1751  (.H(net1751));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1752  (.H(net1752));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1753  (.H(net1753));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1754  (.H(net1754));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1755  (.H(net1755));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1756  (.H(net1756));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1757  (.H(net1757));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1758  (.H(net1758));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1759  (.H(net1759));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1760  (.H(net1760));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1761  (.H(net1761));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1762  (.H(net1762));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1763  (.H(net1763));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1764  (.H(net1764));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1765  (.H(net1765));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1766  (.H(net1766));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1767  (.H(net1767));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1768  (.H(net1768));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1769  (.H(net1769));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1770  (.H(net1770));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1771  (.H(net1771));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1772  (.H(net1772));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1773  (.H(net1773));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1774  (.H(net1774));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1775  (.H(net1775));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1776  (.H(net1776));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1777  (.H(net1777));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1778  (.H(net1778));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1779  (.H(net1779));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_high.u_macro_1780  (.H(net1780));
 fakeregfile_64x64 \u_queue1.u_low.u_macro  (.rdata_out({_01517_,
    _01516_,
    _01515_,
    _01514_,
    _01513_,
    _01512_,
    _01511_,
    _01510_,
    _01509_,
    _01508_,
    _01507_,
    _01506_,
    _01505_,
    _01504_,
    _01503_,
    _01502_,
    _01501_,
    _01500_,
    _01499_,
    _01498_,
    _01497_,
    _01496_,
    _01495_,
    _01494_,
    _01493_,
    _01492_,
    _01491_,
    _01490_,
    _01489_,
    _01488_,
    _01487_,
    _01486_,
    _01485_,
    _01484_,
    _01483_,
    _01482_,
    _01481_,
    _01480_,
    _01479_,
    _01478_,
    _01477_,
    _01476_,
    _01475_,
    _01474_,
    _01473_,
    _01472_,
    _01471_,
    _01470_,
    _01469_,
    _01468_,
    _01467_,
    _01466_,
    _01465_,
    _01464_,
    _01463_,
    _01462_,
    _01461_,
    _01460_,
    _01459_,
    _01458_,
    _01457_,
    _01456_,
    _01455_,
    _01454_}),
    .wdata_in({net193,
    net192,
    net191,
    net190,
    net189,
    net188,
    net187,
    net186,
    net185,
    net184,
    net183,
    net182,
    net181,
    net180,
    net179,
    net178,
    net177,
    net176,
    net175,
    net174,
    net173,
    net172,
    net171,
    net170,
    net169,
    net168,
    net167,
    net166,
    net165,
    net164,
    net163,
    net162,
    net161,
    net160,
    net159,
    net158,
    net157,
    net156,
    net155,
    net154,
    net153,
    net152,
    net151,
    net150,
    net149,
    net148,
    net147,
    net146,
    net145,
    net144,
    net143,
    net142,
    net141,
    net140,
    net139,
    net138,
    net137,
    net136,
    net135,
    net134,
    net133,
    net132,
    net131,
    net130}),
    .raddr_in({net2512,
    net2514,
    net2504,
    net2518,
    net2055,
    net2053}),
    .waddr_in({net290,
    _01988_,
    _01987_,
    net2146,
    net2510,
    net283}),
    .wmask_in({net1644,
    net1642,
    net1640,
    net1638,
    net1636,
    net1634,
    net1632,
    net1630,
    net1628,
    net1626,
    net1624,
    net1622,
    net1620,
    net1618,
    net1616,
    net1614,
    net1612,
    net1610,
    net1608,
    net1606,
    net1604,
    net1602,
    net1600,
    net1598,
    net1596,
    net1594,
    net1592,
    net1590,
    net1589,
    net1591,
    net1593,
    net1595,
    net1597,
    net1599,
    net1601,
    net1603,
    net1605,
    net1607,
    net1609,
    net1611,
    net1613,
    net1615,
    net1617,
    net1619,
    net1621,
    net1623,
    net1625,
    net1627,
    net1629,
    net1631,
    net1633,
    net1635,
    net1637,
    net1639,
    net1641,
    net1643,
    net1645,
    net1646,
    net1647,
    net1648,
    net1649,
    net1650,
    net1651,
    net1652}),
    .wen_in(net2483),
    .ren_in(net2609),
    .wclk(memory_clock_3),
    .rclk(memory_clock_3));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1589  (.H(net1589));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1590  (.H(net1590));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1591  (.H(net1591));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1592  (.H(net1592));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1593  (.H(net1593));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1594  (.H(net1594));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1595  (.H(net1595));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1596  (.H(net1596));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1597  (.H(net1597));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1598  (.H(net1598));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1599  (.H(net1599));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1600  (.H(net1600));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1601  (.H(net1601));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1602  (.H(net1602));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1603  (.H(net1603));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1604  (.H(net1604));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1605  (.H(net1605));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1606  (.H(net1606));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1607  (.H(net1607));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1608  (.H(net1608));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1609  (.H(net1609));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1610  (.H(net1610));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1611  (.H(net1611));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1612  (.H(net1612));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1613  (.H(net1613));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1614  (.H(net1614));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1615  (.H(net1615));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1616  (.H(net1616));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1617  (.H(net1617));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1618  (.H(net1618));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1619  (.H(net1619));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1620  (.H(net1620));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1621  (.H(net1621));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1622  (.H(net1622));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1623  (.H(net1623));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1624  (.H(net1624));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1625  (.H(net1625));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1626  (.H(net1626));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1627  (.H(net1627));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1628  (.H(net1628));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1629  (.H(net1629));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1630  (.H(net1630));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1631  (.H(net1631));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1632  (.H(net1632));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1633  (.H(net1633));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1634  (.H(net1634));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1635  (.H(net1635));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1636  (.H(net1636));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1637  (.H(net1637));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1638  (.H(net1638));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1639  (.H(net1639));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1640  (.H(net1640));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1641  (.H(net1641));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1642  (.H(net1642));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1643  (.H(net1643));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1644  (.H(net1644));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1645  (.H(net1645));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1646  (.H(net1646));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1647  (.H(net1647));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1648  (.H(net1648));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1649  (.H(net1649));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1650  (.H(net1650));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1651  (.H(net1651));
 TIEHIx1_ASAP7_75t_L \u_queue1.u_low.u_macro_1652  (.H(net1652));
 SDFHx1_ASAP7_75t_R \u_queue1.write_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_17__01838_),
    .QN(_00656_),
    .D(_03324_),
    .SE(net1873),
    .SI(_00652_));
 SDFHx1_ASAP7_75t_R \u_queue1.write_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00657_),
    .D(_03326_),
    .SE(net1873),
    .SI(_00662_));
 SDFHx1_ASAP7_75t_R \u_queue1.write_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_15__01838_),
    .QN(_00658_),
    .D(_03331_),
    .SE(net78),
    .SI(_00656_));
 SDFHx1_ASAP7_75t_R \u_queue1.write_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_15__01838_),
    .QN(_00659_),
    .D(_03335_),
    .SE(net78),
    .SI(_01267_));
 SDFHx1_ASAP7_75t_R \u_queue1.write_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_15__01838_),
    .QN(_00660_),
    .D(_03338_),
    .SE(net78),
    .SI(_00661_));
 SDFHx1_ASAP7_75t_R \u_queue1.write_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_15__01838_),
    .QN(_00661_),
    .D(_03340_),
    .SE(net78),
    .SI(_01271_));
 SDFHx1_ASAP7_75t_R \u_queue2.almost_full$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01299_),
    .D(_04783_),
    .SE(net55),
    .SI(_01260_));
 SDFHx1_ASAP7_75t_R \u_queue2.count[0]$_DFF_P_  (.CLK(clknet_leaf_12__01838_),
    .QN(_01258_),
    .D(_04656_),
    .SE(net35),
    .SI(net2462));
 SDFHx1_ASAP7_75t_R \u_queue2.count[1]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01259_),
    .D(_04660_),
    .SE(net35),
    .SI(_01264_));
 SDFHx1_ASAP7_75t_R \u_queue2.count[2]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01260_),
    .D(_04664_),
    .SE(net55),
    .SI(_01262_));
 SDFHx1_ASAP7_75t_R \u_queue2.count[3]$_DFF_P_  (.CLK(clknet_leaf_12__01838_),
    .QN(_01261_),
    .D(_04667_),
    .SE(net35),
    .SI(_01258_));
 SDFHx1_ASAP7_75t_R \u_queue2.count[4]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01262_),
    .D(_04668_),
    .SE(net55),
    .SI(_01259_));
 SDFHx1_ASAP7_75t_R \u_queue2.count[5]$_DFF_P_  (.CLK(clknet_leaf_12__01838_),
    .QN(_01263_),
    .D(_04672_),
    .SE(net35),
    .SI(net1884));
 SDFHx1_ASAP7_75t_R \u_queue2.count[6]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01264_),
    .D(_04678_),
    .SE(net35),
    .SI(_01261_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00001_),
    .D(_02050_),
    .SE(net27),
    .SI(_00004_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00101_),
    .D(_02350_),
    .SE(net1856),
    .SI(_00102_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00102_),
    .D(_02353_),
    .SE(net1856),
    .SI(_00107_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00103_),
    .D(_02356_),
    .SE(net24),
    .SI(_00112_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00104_),
    .D(_02359_),
    .SE(net1856),
    .SI(_00227_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00105_),
    .D(_02362_),
    .SE(net1856),
    .SI(_00101_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00106_),
    .D(_02365_),
    .SE(net1856),
    .SI(_00108_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00107_),
    .D(_02368_),
    .SE(net1856),
    .SI(_00106_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00108_),
    .D(_02371_),
    .SE(net24),
    .SI(_00011_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00109_),
    .D(_02374_),
    .SE(net1856),
    .SI(_00105_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00110_),
    .D(_02377_),
    .SE(net24),
    .SI(_00113_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00011_),
    .D(_02080_),
    .SE(net24),
    .SI(_00014_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00111_),
    .D(_02380_),
    .SE(net24),
    .SI(_00110_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00112_),
    .D(_02383_),
    .SE(net24),
    .SI(_00152_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00113_),
    .D(_02386_),
    .SE(net24),
    .SI(_00012_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00114_),
    .D(_02389_),
    .SE(net24),
    .SI(_00135_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00115_),
    .D(_02392_),
    .SE(net24),
    .SI(_00116_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00116_),
    .D(_02395_),
    .SE(net24),
    .SI(_00016_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00012_),
    .D(_02083_),
    .SE(net24),
    .SI(_00115_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00013_),
    .D(_02086_),
    .SE(net1857),
    .SI(_00020_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00014_),
    .D(_02089_),
    .SE(net24),
    .SI(_00111_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00015_),
    .D(_02092_),
    .SE(net1857),
    .SI(_00019_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00016_),
    .D(_02095_),
    .SE(net24),
    .SI(_00013_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00017_),
    .D(_02098_),
    .SE(net1857),
    .SI(_00015_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00018_),
    .D(_02101_),
    .SE(net1857),
    .SI(_00022_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00019_),
    .D(_02104_),
    .SE(net24),
    .SI(_00023_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00020_),
    .D(_02107_),
    .SE(net24),
    .SI(_00017_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00002_),
    .D(_02053_),
    .SE(net27),
    .SI(net2392));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00021_),
    .D(_02110_),
    .SE(net1857),
    .SI(_00175_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00022_),
    .D(_02113_),
    .SE(net1857),
    .SI(_00024_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00023_),
    .D(_02116_),
    .SE(net1857),
    .SI(_00018_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00024_),
    .D(_02119_),
    .SE(net1857),
    .SI(_00026_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00025_),
    .D(_02122_),
    .SE(net1857),
    .SI(_00029_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00026_),
    .D(_02125_),
    .SE(net1857),
    .SI(_00028_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00027_),
    .D(_02128_),
    .SE(net1857),
    .SI(_00141_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00028_),
    .D(_02131_),
    .SE(net1857),
    .SI(scan_chain_1_in));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00029_),
    .D(_02134_),
    .SE(net1857),
    .SI(_00030_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00030_),
    .D(_02137_),
    .SE(net1857),
    .SI(_00034_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00003_),
    .D(_02056_),
    .SE(net27),
    .SI(_00001_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00031_),
    .D(_02140_),
    .SE(net1857),
    .SI(_00033_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00032_),
    .D(_02143_),
    .SE(net1857),
    .SI(_00031_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00033_),
    .D(_02146_),
    .SE(net1857),
    .SI(_00036_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00034_),
    .D(_02149_),
    .SE(net1857),
    .SI(_00032_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00035_),
    .D(_02152_),
    .SE(net1857),
    .SI(_01293_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00036_),
    .D(_02155_),
    .SE(net1857),
    .SI(_00037_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00037_),
    .D(_02158_),
    .SE(net1857),
    .SI(_00039_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00038_),
    .D(_02161_),
    .SE(net16),
    .SI(_00042_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00039_),
    .D(_02164_),
    .SE(net16),
    .SI(_00040_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00040_),
    .D(_02167_),
    .SE(net16),
    .SI(_00041_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00004_),
    .D(_02059_),
    .SE(net27),
    .SI(_00109_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00041_),
    .D(_02170_),
    .SE(net16),
    .SI(_00038_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00042_),
    .D(_02173_),
    .SE(net16),
    .SI(_00044_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00043_),
    .D(_02176_),
    .SE(net1858),
    .SI(_00162_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00044_),
    .D(_02179_),
    .SE(net16),
    .SI(_00046_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00045_),
    .D(_02182_),
    .SE(net1858),
    .SI(_00043_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00046_),
    .D(_02185_),
    .SE(net16),
    .SI(_00047_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00047_),
    .D(_02188_),
    .SE(net16),
    .SI(_00049_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00048_),
    .D(_02191_),
    .SE(net16),
    .SI(_00050_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00049_),
    .D(_02194_),
    .SE(net16),
    .SI(net2398));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_5__01838_),
    .QN(_00050_),
    .D(_02197_),
    .SE(net16),
    .SI(_00052_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00005_),
    .D(_02062_),
    .SE(net16),
    .SI(_00009_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00051_),
    .D(_02200_),
    .SE(net16),
    .SI(_00005_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00052_),
    .D(_02203_),
    .SE(net16),
    .SI(_00051_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00053_),
    .D(_02206_),
    .SE(net16),
    .SI(_00007_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00054_),
    .D(_02209_),
    .SE(net16),
    .SI(_00053_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00055_),
    .D(_02212_),
    .SE(net16),
    .SI(_00054_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00056_),
    .D(_02215_),
    .SE(net16),
    .SI(_00065_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00057_),
    .D(_02218_),
    .SE(net1858),
    .SI(_00174_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00058_),
    .D(_02221_),
    .SE(net1858),
    .SI(_00057_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00059_),
    .D(_02224_),
    .SE(net1863),
    .SI(_00008_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00060_),
    .D(_02227_),
    .SE(net16),
    .SI(_00067_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00006_),
    .D(_02065_),
    .SE(net16),
    .SI(_00055_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00061_),
    .D(_02230_),
    .SE(net1858),
    .SI(_00206_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00062_),
    .D(_02233_),
    .SE(net16),
    .SI(_00068_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00063_),
    .D(_02236_),
    .SE(net1858),
    .SI(_00211_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00064_),
    .D(_02239_),
    .SE(net16),
    .SI(_00062_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00065_),
    .D(_02242_),
    .SE(net16),
    .SI(_00066_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00066_),
    .D(_02245_),
    .SE(net16),
    .SI(_00060_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00067_),
    .D(_02248_),
    .SE(net1863),
    .SI(_00059_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00068_),
    .D(_02251_),
    .SE(net16),
    .SI(_00071_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00069_),
    .D(_02254_),
    .SE(net16),
    .SI(_00070_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00070_),
    .D(_02257_),
    .SE(net16),
    .SI(_00074_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00007_),
    .D(_02068_),
    .SE(net1863),
    .SI(_00056_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00071_),
    .D(_02260_),
    .SE(net16),
    .SI(_00072_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00072_),
    .D(_02263_),
    .SE(net16),
    .SI(_00069_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00073_),
    .D(_02266_),
    .SE(net16),
    .SI(_00075_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00074_),
    .D(_02269_),
    .SE(net16),
    .SI(_00073_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00075_),
    .D(_02272_),
    .SE(net16),
    .SI(_00076_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00076_),
    .D(_02275_),
    .SE(net16),
    .SI(_00077_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00077_),
    .D(_02278_),
    .SE(net16),
    .SI(_00084_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00078_),
    .D(_02281_),
    .SE(net16),
    .SI(_00079_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00079_),
    .D(_02284_),
    .SE(net16),
    .SI(_00082_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00080_),
    .D(_02287_),
    .SE(net20),
    .SI(_00085_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00008_),
    .D(_02071_),
    .SE(net1863),
    .SI(_00010_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00081_),
    .D(_02290_),
    .SE(net16),
    .SI(_00080_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00082_),
    .D(_02293_),
    .SE(net16),
    .SI(_00083_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00083_),
    .D(_02296_),
    .SE(net16),
    .SI(_00081_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00084_),
    .D(_02299_),
    .SE(net16),
    .SI(_00078_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00085_),
    .D(_02302_),
    .SE(net20),
    .SI(_00086_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00086_),
    .D(_02305_),
    .SE(net20),
    .SI(_00087_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00087_),
    .D(_02308_),
    .SE(net20),
    .SI(_00091_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00088_),
    .D(_02311_),
    .SE(net20),
    .SI(_00093_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00089_),
    .D(_02314_),
    .SE(net20),
    .SI(_00090_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00090_),
    .D(_02317_),
    .SE(net20),
    .SI(_00245_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00009_),
    .D(_02074_),
    .SE(net16),
    .SI(_00006_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00091_),
    .D(_02320_),
    .SE(net20),
    .SI(_00088_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00092_),
    .D(_02323_),
    .SE(net20),
    .SI(_00089_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00093_),
    .D(_02326_),
    .SE(net20),
    .SI(_00094_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00094_),
    .D(_02329_),
    .SE(net20),
    .SI(_00095_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00095_),
    .D(_02332_),
    .SE(net20),
    .SI(_00100_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00096_),
    .D(_02335_),
    .SE(net20),
    .SI(_00097_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00097_),
    .D(_02338_),
    .SE(net20),
    .SI(_00099_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00098_),
    .D(_02341_),
    .SE(net20),
    .SI(scan_chain_0_in));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00099_),
    .D(_02344_),
    .SE(net20),
    .SI(_00098_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00100_),
    .D(_02347_),
    .SE(net20),
    .SI(_00096_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00010_),
    .D(_02077_),
    .SE(net1863),
    .SI(_00064_));
 SDFHx1_ASAP7_75t_R \u_queue2.head_valid$_DFF_P_  (.CLK(clknet_leaf_5__01838_),
    .QN(_01295_),
    .D(net2455),
    .SE(net16),
    .SI(_00048_));
 SDFHx1_ASAP7_75t_R \u_queue2.in_flight$_DFF_P_  (.CLK(clknet_leaf_7__01838_),
    .QN(_01294_),
    .D(_04771_),
    .SE(net1857),
    .SI(_00027_));
 SDFHx1_ASAP7_75t_R \u_queue2.read_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_12__01838_),
    .QN(_00359_),
    .D(_02725_),
    .SE(net54),
    .SI(_00119_));
 SDFHx1_ASAP7_75t_R \u_queue2.read_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_12__01838_),
    .QN(_00360_),
    .D(_02729_),
    .SE(net54),
    .SI(_00361_));
 SDFHx1_ASAP7_75t_R \u_queue2.read_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_12__01838_),
    .QN(_00361_),
    .D(_02732_),
    .SE(net54),
    .SI(_00359_));
 SDFHx1_ASAP7_75t_R \u_queue2.read_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_10__01838_),
    .QN(_00362_),
    .D(_02736_),
    .SE(net1866),
    .SI(_00364_));
 SDFHx1_ASAP7_75t_R \u_queue2.read_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00363_),
    .D(_02739_),
    .SE(net1866),
    .SI(_00362_));
 SDFHx1_ASAP7_75t_R \u_queue2.read_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00364_),
    .D(_02741_),
    .SE(net1866),
    .SI(_01253_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00117_),
    .D(_02399_),
    .SE(net27),
    .SI(_00118_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00217_),
    .D(_02499_),
    .SE(net1862),
    .SI(_00219_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00218_),
    .D(_02500_),
    .SE(net1862),
    .SI(_00217_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00219_),
    .D(_02501_),
    .SE(net1862),
    .SI(_00184_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00220_),
    .D(_02502_),
    .SE(net1862),
    .SI(_00218_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00221_),
    .D(_02503_),
    .SE(net47),
    .SI(_00143_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00222_),
    .D(_02504_),
    .SE(net1856),
    .SI(_00223_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00223_),
    .D(_02505_),
    .SE(net1856),
    .SI(_00121_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00224_),
    .D(_02506_),
    .SE(net47),
    .SI(_00230_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00225_),
    .D(_02507_),
    .SE(net1856),
    .SI(_00137_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00226_),
    .D(_02508_),
    .SE(net1862),
    .SI(_00104_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00127_),
    .D(_02409_),
    .SE(net27),
    .SI(_00222_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00227_),
    .D(_02509_),
    .SE(net47),
    .SI(_00228_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00228_),
    .D(_02510_),
    .SE(net47),
    .SI(_00151_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00229_),
    .D(_02511_),
    .SE(net47),
    .SI(net2569));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00230_),
    .D(_02512_),
    .SE(net1862),
    .SI(_00220_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00231_),
    .D(_02513_),
    .SE(net47),
    .SI(_00232_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00232_),
    .D(_02514_),
    .SE(net47),
    .SI(_00147_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00128_),
    .D(_02410_),
    .SE(net27),
    .SI(_00153_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00129_),
    .D(_02411_),
    .SE(net27),
    .SI(_00136_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00130_),
    .D(_02412_),
    .SE(net27),
    .SI(_00129_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00131_),
    .D(_02413_),
    .SE(net27),
    .SI(_00134_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00132_),
    .D(_02414_),
    .SE(net27),
    .SI(_00130_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00133_),
    .D(_02415_),
    .SE(net24),
    .SI(_00103_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00134_),
    .D(_02416_),
    .SE(net27),
    .SI(_00122_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00135_),
    .D(_02417_),
    .SE(net24),
    .SI(_00125_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00136_),
    .D(_02418_),
    .SE(net27),
    .SI(_00131_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00118_),
    .D(_02400_),
    .SE(net27),
    .SI(_00123_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00137_),
    .D(_02419_),
    .SE(net1856),
    .SI(net1890));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00138_),
    .D(_02420_),
    .SE(net27),
    .SI(_00140_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00139_),
    .D(_02421_),
    .SE(net1856),
    .SI(_01296_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00140_),
    .D(_02422_),
    .SE(net27),
    .SI(_00128_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00141_),
    .D(_02423_),
    .SE(net1857),
    .SI(_00187_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00142_),
    .D(_02424_),
    .SE(net27),
    .SI(_00150_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00143_),
    .D(_02425_),
    .SE(net47),
    .SI(_00144_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00144_),
    .D(_02426_),
    .SE(net47),
    .SI(_00225_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00145_),
    .D(_02427_),
    .SE(net27),
    .SI(_00124_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00146_),
    .D(_02428_),
    .SE(net27),
    .SI(_00145_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00119_),
    .D(_02401_),
    .SE(net27),
    .SI(_00117_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00147_),
    .D(_02429_),
    .SE(net47),
    .SI(_00139_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00148_),
    .D(_02430_),
    .SE(net27),
    .SI(_00155_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00149_),
    .D(_02431_),
    .SE(net47),
    .SI(_00231_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00150_),
    .D(_02432_),
    .SE(net27),
    .SI(_00127_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00151_),
    .D(_02433_),
    .SE(net47),
    .SI(_00157_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00152_),
    .D(_02434_),
    .SE(net24),
    .SI(_00226_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00153_),
    .D(_02435_),
    .SE(net27),
    .SI(_00148_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00154_),
    .D(_02436_),
    .SE(net1856),
    .SI(_00166_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00155_),
    .D(_02437_),
    .SE(net27),
    .SI(_00142_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00156_),
    .D(_02438_),
    .SE(net24),
    .SI(_00114_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00120_),
    .D(_02402_),
    .SE(net27),
    .SI(_00168_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00157_),
    .D(_02439_),
    .SE(net1856),
    .SI(net2395));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00158_),
    .D(_02440_),
    .SE(net1856),
    .SI(_00154_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00159_),
    .D(_02441_),
    .SE(net1858),
    .SI(_00161_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00160_),
    .D(_02442_),
    .SE(net1857),
    .SI(_00186_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00161_),
    .D(_02443_),
    .SE(net1858),
    .SI(_00181_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00162_),
    .D(_02444_),
    .SE(net1858),
    .SI(_00159_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00163_),
    .D(_02445_),
    .SE(net1857),
    .SI(_00035_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00164_),
    .D(_02446_),
    .SE(net1858),
    .SI(_00045_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00165_),
    .D(_02447_),
    .SE(net1858),
    .SI(_00164_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00166_),
    .D(_02448_),
    .SE(net1856),
    .SI(_00002_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00121_),
    .D(_02403_),
    .SE(net1856),
    .SI(_00120_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00167_),
    .D(_02449_),
    .SE(net1858),
    .SI(_00176_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00168_),
    .D(_02450_),
    .SE(net1856),
    .SI(_00171_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00169_),
    .D(_02451_),
    .SE(net1858),
    .SI(_00188_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00170_),
    .D(_02452_),
    .SE(net1858),
    .SI(_00208_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00171_),
    .D(_02453_),
    .SE(net1856),
    .SI(_00146_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00172_),
    .D(_02454_),
    .SE(net1858),
    .SI(_00169_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00173_),
    .D(_02455_),
    .SE(net1862),
    .SI(_00163_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00174_),
    .D(_02456_),
    .SE(net1858),
    .SI(_00182_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00175_),
    .D(_02457_),
    .SE(net1862),
    .SI(_00156_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00176_),
    .D(_02458_),
    .SE(net1858),
    .SI(_00165_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00122_),
    .D(_02404_),
    .SE(net27),
    .SI(_00138_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00177_),
    .D(_02459_),
    .SE(net1862),
    .SI(_00173_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00178_),
    .D(_02460_),
    .SE(net1862),
    .SI(_00180_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00179_),
    .D(_02461_),
    .SE(net1858),
    .SI(_00172_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00180_),
    .D(_02462_),
    .SE(net1862),
    .SI(_00207_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00181_),
    .D(_02463_),
    .SE(net1858),
    .SI(_00177_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00182_),
    .D(_02464_),
    .SE(net1858),
    .SI(_00179_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00183_),
    .D(_02465_),
    .SE(net1858),
    .SI(net2458));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00184_),
    .D(_02466_),
    .SE(net1862),
    .SI(_01294_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00185_),
    .D(_02467_),
    .SE(net1862),
    .SI(_00025_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00186_),
    .D(_02468_),
    .SE(net1862),
    .SI(_00185_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00123_),
    .D(_02405_),
    .SE(net27),
    .SI(_00132_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00187_),
    .D(_02469_),
    .SE(net24),
    .SI(_00021_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00188_),
    .D(_02470_),
    .SE(net1858),
    .SI(_00170_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00189_),
    .D(_02471_),
    .SE(net17),
    .SI(_00200_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00190_),
    .D(_02472_),
    .SE(net17),
    .SI(_00205_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00191_),
    .D(_02473_),
    .SE(net17),
    .SI(_00215_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_0__01838_),
    .QN(_00192_),
    .D(_02474_),
    .SE(net17),
    .SI(_00191_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00193_),
    .D(_02475_),
    .SE(net17),
    .SI(_00192_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00194_),
    .D(_02476_),
    .SE(net17),
    .SI(_00193_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00195_),
    .D(_02477_),
    .SE(net20),
    .SI(_00196_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00196_),
    .D(_02478_),
    .SE(net20),
    .SI(_00204_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_9__01838_),
    .QN(_00124_),
    .D(_02406_),
    .SE(net1856),
    .SI(_00158_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00197_),
    .D(_02479_),
    .SE(net17),
    .SI(_00216_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00198_),
    .D(_02480_),
    .SE(net17),
    .SI(_00197_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00199_),
    .D(_02481_),
    .SE(net17),
    .SI(_00194_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00200_),
    .D(_02482_),
    .SE(net17),
    .SI(_00190_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00201_),
    .D(_02483_),
    .SE(net17),
    .SI(_00209_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00202_),
    .D(_02484_),
    .SE(net20),
    .SI(_00195_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00203_),
    .D(_02485_),
    .SE(net17),
    .SI(_00201_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00204_),
    .D(_02486_),
    .SE(net20),
    .SI(_00203_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00205_),
    .D(_02487_),
    .SE(net17),
    .SI(_00063_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00206_),
    .D(_02488_),
    .SE(net1858),
    .SI(_00214_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00125_),
    .D(_02407_),
    .SE(net1862),
    .SI(_00126_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00207_),
    .D(_02489_),
    .SE(net17),
    .SI(_00212_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00208_),
    .D(_02490_),
    .SE(net1858),
    .SI(_00183_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00209_),
    .D(_02491_),
    .SE(net17),
    .SI(_00198_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00210_),
    .D(_02492_),
    .SE(net17),
    .SI(_00241_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00211_),
    .D(_02493_),
    .SE(net17),
    .SI(_00061_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00212_),
    .D(_02494_),
    .SE(net17),
    .SI(_00210_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00213_),
    .D(_02495_),
    .SE(net17),
    .SI(_00189_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00214_),
    .D(_02496_),
    .SE(net17),
    .SI(_00058_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00215_),
    .D(_02497_),
    .SE(net17),
    .SI(_00213_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_2__01838_),
    .QN(_00216_),
    .D(_02498_),
    .SE(net17),
    .SI(_00199_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_7__01838_),
    .QN(_00126_),
    .D(_02408_),
    .SE(net24),
    .SI(_00133_));
 SDFHx1_ASAP7_75t_R \u_queue2.skid_valid$_SDFF_PP0_  (.CLK(clknet_leaf_7__01838_),
    .QN(_01293_),
    .D(_04770_),
    .SE(net1857),
    .SI(_00160_));
 SDFHx1_ASAP7_75t_R \u_queue2.stored$_DFF_P_  (.CLK(clknet_leaf_9__01838_),
    .QN(_01296_),
    .D(_04775_),
    .SE(net47),
    .SI(net2386));
 fakeregfile_64x64 \u_queue2.u_high.u_macro  (.rdata_out({_01453_,
    _01452_,
    _01451_,
    _01450_,
    _01449_,
    _01448_,
    _01447_,
    _01446_,
    _01445_,
    _01444_,
    _01443_,
    _01442_,
    _01441_,
    _01440_,
    _01439_,
    _01438_,
    _01437_,
    _01436_,
    _01435_,
    _01434_,
    _01433_,
    _01432_,
    _01431_,
    _01430_,
    _01429_,
    _01428_,
    _01427_,
    _01426_,
    _01425_,
    _01424_,
    _01423_,
    _01422_,
    _01421_,
    _01420_,
    _01419_,
    _01418_,
    _01417_,
    _01416_,
    _01415_,
    _01414_,
    _01413_,
    _01412_,
    _01411_,
    _01410_,
    _01409_,
    _01408_,
    _01407_,
    _01406_,
    _01405_,
    _01404_,
    _01403_,
    _01402_,
    _01401_,
    _01400_,
    _01399_,
    _01398_,
    _01397_,
    _01396_,
    _01395_,
    _01394_,
    _01393_,
    _01392_,
    _01391_,
    _01390_}),
    .wdata_in({net1309,
    net1308,
    net1307,
    net1306,
    net1305,
    net1303,
    net1301,
    net1299,
    net1298,
    net1300,
    net1302,
    net1304,
    net2077,
    net255,
    net254,
    net253,
    net252,
    net2021,
    net250,
    net249,
    net248,
    net2020,
    net245,
    net2010,
    net2014,
    net240,
    net1973,
    net1974,
    net2018,
    net235,
    net1985,
    net2530,
    net2585,
    net231,
    net2491,
    net2489,
    net1984,
    net2072,
    net2490,
    net2573,
    net2471,
    _01947_,
    _01946_,
    net2115,
    net2498,
    net2075,
    net2022,
    _01941_,
    net209,
    net208,
    net207,
    net206,
    net2103,
    net2105,
    net2104,
    net202,
    net201,
    net200,
    net199,
    net198,
    net197,
    net196,
    net195,
    net2615}),
    .raddr_in({_01854_,
    net280,
    _01852_,
    net277,
    _01850_,
    _01849_}),
    .waddr_in({net274,
    _01859_,
    _01858_,
    _01857_,
    net271,
    _01855_}),
    .wmask_in({net1580,
    net1578,
    net1576,
    net1574,
    net1572,
    net1570,
    net1568,
    net1566,
    net1564,
    net1562,
    net1560,
    net1558,
    net1556,
    net1554,
    net1552,
    net1550,
    net1548,
    net1546,
    net1544,
    net1542,
    net1540,
    net1538,
    net1536,
    net1534,
    net1532,
    net1530,
    net1528,
    net1526,
    net1525,
    net1527,
    net1529,
    net1531,
    net1533,
    net1535,
    net1537,
    net1539,
    net1541,
    net1543,
    net1545,
    net1547,
    net1549,
    net1551,
    net1553,
    net1555,
    net1557,
    net1559,
    net1561,
    net1563,
    net1565,
    net1567,
    net1569,
    net1571,
    net1573,
    net1575,
    net1577,
    net1579,
    net1581,
    net1582,
    net1583,
    net1584,
    net1585,
    net1586,
    net1587,
    net1588}),
    .wen_in(net2529),
    .ren_in(net620),
    .wclk(memory_clock_4),
    .rclk(memory_clock_4));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1298  (.L(net1298));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1299  (.L(net1299));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1300  (.L(net1300));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1301  (.L(net1301));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1302  (.L(net1302));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1303  (.L(net1303));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1304  (.L(net1304));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1305  (.L(net1305));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1306  (.L(net1306));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1307  (.L(net1307));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1308  (.L(net1308));
 TIELOx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1309  (.L(net1309));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1525  (.H(net1525));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1526  (.H(net1526));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1527  (.H(net1527));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1528  (.H(net1528));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1529  (.H(net1529));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1530  (.H(net1530));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1531  (.H(net1531));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1532  (.H(net1532));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1533  (.H(net1533));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1534  (.H(net1534));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1535  (.H(net1535));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1536  (.H(net1536));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1537  (.H(net1537));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1538  (.H(net1538));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1539  (.H(net1539));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1540  (.H(net1540));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1541  (.H(net1541));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1542  (.H(net1542));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1543  (.H(net1543));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1544  (.H(net1544));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1545  (.H(net1545));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1546  (.H(net1546));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1547  (.H(net1547));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1548  (.H(net1548));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1549  (.H(net1549));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1550  (.H(net1550));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1551  (.H(net1551));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1552  (.H(net1552));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1553  (.H(net1553));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1554  (.H(net1554));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1555  (.H(net1555));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1556  (.H(net1556));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1557  (.H(net1557));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1558  (.H(net1558));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1559  (.H(net1559));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1560  (.H(net1560));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1561  (.H(net1561));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1562  (.H(net1562));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1563  (.H(net1563));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1564  (.H(net1564));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1565  (.H(net1565));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1566  (.H(net1566));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1567  (.H(net1567));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1568  (.H(net1568));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1569  (.H(net1569));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1570  (.H(net1570));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1571  (.H(net1571));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1572  (.H(net1572));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1573  (.H(net1573));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1574  (.H(net1574));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1575  (.H(net1575));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1576  (.H(net1576));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1577  (.H(net1577));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1578  (.H(net1578));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1579  (.H(net1579));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1580  (.H(net1580));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1581  (.H(net1581));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1582  (.H(net1582));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1583  (.H(net1583));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1584  (.H(net1584));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1585  (.H(net1585));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1586  (.H(net1586));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1587  (.H(net1587));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_high.u_macro_1588  (.H(net1588));
 fakeregfile_64x64 \u_queue2.u_low.u_macro  (.rdata_out({_01389_,
    _01388_,
    _01387_,
    _01386_,
    _01385_,
    _01384_,
    _01383_,
    _01382_,
    _01381_,
    _01380_,
    _01379_,
    _01378_,
    _01377_,
    _01376_,
    _01375_,
    _01374_,
    _01373_,
    _01372_,
    _01371_,
    _01370_,
    _01369_,
    _01368_,
    _01367_,
    _01366_,
    _01365_,
    _01364_,
    _01363_,
    _01362_,
    _01361_,
    _01360_,
    _01359_,
    _01358_,
    _01357_,
    _01356_,
    _01355_,
    _01354_,
    _01353_,
    _01352_,
    _01351_,
    _01350_,
    _01349_,
    _01348_,
    _01347_,
    _01346_,
    _01345_,
    _01344_,
    _01343_,
    _01342_,
    _01341_,
    _01340_,
    _01339_,
    _01338_,
    _01337_,
    _01336_,
    _01335_,
    _01334_,
    _01333_,
    _01332_,
    _01331_,
    _01330_,
    _01329_,
    _01328_,
    _01327_,
    _01326_}),
    .wdata_in({net193,
    net192,
    net191,
    net190,
    net189,
    net188,
    net187,
    net186,
    net185,
    net184,
    net183,
    net182,
    net181,
    net180,
    net179,
    net178,
    net177,
    net176,
    net175,
    net2613,
    net173,
    net172,
    net171,
    net170,
    net169,
    net168,
    net167,
    net166,
    net165,
    net164,
    net163,
    net162,
    net161,
    net160,
    net159,
    net158,
    net157,
    net156,
    net155,
    net154,
    net153,
    net152,
    net151,
    net150,
    net149,
    net148,
    net147,
    net146,
    net145,
    net144,
    net143,
    net142,
    net141,
    net140,
    net139,
    net138,
    net137,
    net136,
    net135,
    net134,
    net133,
    net132,
    net131,
    net130}),
    .raddr_in({_01854_,
    net280,
    net279,
    _01851_,
    net276,
    net275}),
    .waddr_in({net274,
    _01859_,
    _01858_,
    _01857_,
    net271,
    _01855_}),
    .wmask_in({net1452,
    net1450,
    net1448,
    net1446,
    net1444,
    net1442,
    net1440,
    net1438,
    net1436,
    net1434,
    net1432,
    net1430,
    net1428,
    net1426,
    net1424,
    net1422,
    net1420,
    net1418,
    net1416,
    net1414,
    net1412,
    net1410,
    net1408,
    net1406,
    net1404,
    net1402,
    net1400,
    net1398,
    net1397,
    net1399,
    net1401,
    net1403,
    net1405,
    net1407,
    net1409,
    net1411,
    net1413,
    net1415,
    net1417,
    net1419,
    net1421,
    net1423,
    net1425,
    net1427,
    net1429,
    net1431,
    net1433,
    net1435,
    net1437,
    net1439,
    net1441,
    net1443,
    net1445,
    net1447,
    net1449,
    net1451,
    net1453,
    net1454,
    net1455,
    net1456,
    net1457,
    net1458,
    net1459,
    net1460}),
    .wen_in(net2523),
    .ren_in(net620),
    .wclk(memory_clock_5),
    .rclk(memory_clock_5));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1397  (.H(net1397));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1398  (.H(net1398));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1399  (.H(net1399));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1400  (.H(net1400));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1401  (.H(net1401));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1402  (.H(net1402));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1403  (.H(net1403));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1404  (.H(net1404));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1405  (.H(net1405));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1406  (.H(net1406));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1407  (.H(net1407));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1408  (.H(net1408));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1409  (.H(net1409));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1410  (.H(net1410));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1411  (.H(net1411));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1412  (.H(net1412));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1413  (.H(net1413));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1414  (.H(net1414));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1415  (.H(net1415));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1416  (.H(net1416));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1417  (.H(net1417));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1418  (.H(net1418));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1419  (.H(net1419));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1420  (.H(net1420));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1421  (.H(net1421));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1422  (.H(net1422));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1423  (.H(net1423));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1424  (.H(net1424));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1425  (.H(net1425));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1426  (.H(net1426));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1427  (.H(net1427));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1428  (.H(net1428));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1429  (.H(net1429));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1430  (.H(net1430));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1431  (.H(net1431));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1432  (.H(net1432));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1433  (.H(net1433));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1434  (.H(net1434));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1435  (.H(net1435));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1436  (.H(net1436));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1437  (.H(net1437));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1438  (.H(net1438));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1439  (.H(net1439));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1440  (.H(net1440));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1441  (.H(net1441));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1442  (.H(net1442));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1443  (.H(net1443));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1444  (.H(net1444));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1445  (.H(net1445));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1446  (.H(net1446));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1447  (.H(net1447));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1448  (.H(net1448));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1449  (.H(net1449));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1450  (.H(net1450));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1451  (.H(net1451));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1452  (.H(net1452));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1453  (.H(net1453));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1454  (.H(net1454));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1455  (.H(net1455));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1456  (.H(net1456));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1457  (.H(net1457));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1458  (.H(net1458));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1459  (.H(net1459));
 TIEHIx1_ASAP7_75t_L \u_queue2.u_low.u_macro_1460  (.H(net1460));
 SDFHx1_ASAP7_75t_R \u_queue2.write_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00233_),
    .D(_02516_),
    .SE(net1866),
    .SI(_00234_));
 SDFHx1_ASAP7_75t_R \u_queue2.write_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00234_),
    .D(_02518_),
    .SE(net1866),
    .SI(_00363_));
 SDFHx1_ASAP7_75t_R \u_queue2.write_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00235_),
    .D(_02523_),
    .SE(net1866),
    .SI(_00236_));
 SDFHx1_ASAP7_75t_R \u_queue2.write_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00236_),
    .D(_02527_),
    .SE(net1866),
    .SI(_00237_));
 SDFHx1_ASAP7_75t_R \u_queue2.write_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00237_),
    .D(_02530_),
    .SE(net1866),
    .SI(_00238_));
 SDFHx1_ASAP7_75t_R \u_queue2.write_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_11__01838_),
    .QN(_00238_),
    .D(_02532_),
    .SE(net1866),
    .SI(_00233_));
 SDFHx1_ASAP7_75t_R \u_queue3.almost_full$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01300_),
    .D(_04790_),
    .SE(net34),
    .SI(_01274_));
 SDFHx1_ASAP7_75t_R \u_queue3.count[0]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01272_),
    .D(_04701_),
    .SE(net34),
    .SI(_01276_));
 SDFHx1_ASAP7_75t_R \u_queue3.count[1]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01273_),
    .D(_04706_),
    .SE(net34),
    .SI(_01272_));
 SDFHx1_ASAP7_75t_R \u_queue3.count[2]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01274_),
    .D(_04717_),
    .SE(net34),
    .SI(_01273_));
 SDFHx1_ASAP7_75t_R \u_queue3.count[3]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01275_),
    .D(_04721_),
    .SE(net34),
    .SI(_01297_));
 SDFHx1_ASAP7_75t_R \u_queue3.count[4]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01276_),
    .D(_04728_),
    .SE(net34),
    .SI(_01278_));
 SDFHx1_ASAP7_75t_R \u_queue3.count[5]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01277_),
    .D(_04734_),
    .SE(net34),
    .SI(_01303_));
 SDFHx1_ASAP7_75t_R \u_queue3.count[6]$_DFF_P_  (.CLK(clknet_leaf_13__01838_),
    .QN(_01278_),
    .D(_04738_),
    .SE(net34),
    .SI(net1917));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00668_),
    .D(_03372_),
    .SE(net96),
    .SI(_00779_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00768_),
    .D(_03672_),
    .SE(net84),
    .SI(_00783_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00769_),
    .D(_03675_),
    .SE(net84),
    .SI(_00693_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00770_),
    .D(_03678_),
    .SE(net84),
    .SI(_00768_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00771_),
    .D(_03681_),
    .SE(net85),
    .SI(_00708_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00772_),
    .D(_03684_),
    .SE(net96),
    .SI(_00831_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00773_),
    .D(_03687_),
    .SE(net96),
    .SI(_00678_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00774_),
    .D(_03690_),
    .SE(net96),
    .SI(_00772_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00775_),
    .D(_03693_),
    .SE(net96),
    .SI(_00888_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00776_),
    .D(_03696_),
    .SE(net96),
    .SI(_00775_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00777_),
    .D(_03699_),
    .SE(net96),
    .SI(_00774_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00678_),
    .D(_03402_),
    .SE(net96),
    .SI(_00780_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00778_),
    .D(_03702_),
    .SE(net96),
    .SI(_00668_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00779_),
    .D(_03705_),
    .SE(net96),
    .SI(_00777_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00780_),
    .D(_03708_),
    .SE(net96),
    .SI(_00781_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00781_),
    .D(_03711_),
    .SE(net96),
    .SI(_00778_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00782_),
    .D(_03714_),
    .SE(net84),
    .SI(_00770_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00783_),
    .D(_03717_),
    .SE(net84),
    .SI(_00707_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00679_),
    .D(_03405_),
    .SE(net96),
    .SI(_00682_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00680_),
    .D(_03408_),
    .SE(net96),
    .SI(_00671_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00681_),
    .D(_03411_),
    .SE(net96),
    .SI(_00679_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00682_),
    .D(_03414_),
    .SE(net96),
    .SI(_00670_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00683_),
    .D(_03417_),
    .SE(net86),
    .SI(_00838_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00684_),
    .D(_03420_),
    .SE(net86),
    .SI(_00681_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00685_),
    .D(_03423_),
    .SE(net86),
    .SI(_00684_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00686_),
    .D(_03426_),
    .SE(net96),
    .SI(_00688_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00687_),
    .D(_03429_),
    .SE(net86),
    .SI(_00685_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00669_),
    .D(_03375_),
    .SE(net86),
    .SI(_00897_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00688_),
    .D(_03432_),
    .SE(net86),
    .SI(_00687_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00689_),
    .D(_03435_),
    .SE(net84),
    .SI(_00686_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00690_),
    .D(_03438_),
    .SE(net86),
    .SI(_00691_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00691_),
    .D(_03441_),
    .SE(net86),
    .SI(_00894_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00692_),
    .D(_03444_),
    .SE(net84),
    .SI(_00689_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00693_),
    .D(_03447_),
    .SE(net84),
    .SI(_00709_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00694_),
    .D(_03450_),
    .SE(net84),
    .SI(_00692_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00695_),
    .D(_03453_),
    .SE(net76),
    .SI(_00696_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00696_),
    .D(_03456_),
    .SE(net76),
    .SI(_00700_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00697_),
    .D(_03459_),
    .SE(net84),
    .SI(_00694_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00670_),
    .D(_03378_),
    .SE(net96),
    .SI(_00680_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00698_),
    .D(_03462_),
    .SE(net84),
    .SI(_00697_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00699_),
    .D(_03465_),
    .SE(net84),
    .SI(_00716_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00700_),
    .D(_03468_),
    .SE(net84),
    .SI(_00889_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00701_),
    .D(_03471_),
    .SE(net76),
    .SI(_00809_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00702_),
    .D(_03474_),
    .SE(net84),
    .SI(_00710_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00703_),
    .D(_03477_),
    .SE(net84),
    .SI(_00698_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00704_),
    .D(_03480_),
    .SE(net84),
    .SI(_00771_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00705_),
    .D(_03483_),
    .SE(net84),
    .SI(_00672_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00706_),
    .D(_03486_),
    .SE(net84),
    .SI(_00714_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00707_),
    .D(_03489_),
    .SE(net84),
    .SI(_00820_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00671_),
    .D(_03381_),
    .SE(net96),
    .SI(net2463));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00708_),
    .D(_03492_),
    .SE(net85),
    .SI(_00850_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00709_),
    .D(_03495_),
    .SE(net84),
    .SI(_00706_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00710_),
    .D(_03498_),
    .SE(net84),
    .SI(_00769_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00711_),
    .D(_03501_),
    .SE(net84),
    .SI(_00702_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00712_),
    .D(_03504_),
    .SE(net84),
    .SI(_00711_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00713_),
    .D(_03507_),
    .SE(net97),
    .SI(_00699_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00714_),
    .D(_03510_),
    .SE(net84),
    .SI(_00705_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00715_),
    .D(_03513_),
    .SE(net84),
    .SI(_00712_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00716_),
    .D(_03516_),
    .SE(net84),
    .SI(_00715_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00717_),
    .D(_03519_),
    .SE(net97),
    .SI(_00674_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00672_),
    .D(_03384_),
    .SE(net84),
    .SI(_00703_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00718_),
    .D(_03522_),
    .SE(net97),
    .SI(_00848_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00719_),
    .D(_03525_),
    .SE(net77),
    .SI(_00721_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00720_),
    .D(_03528_),
    .SE(net77),
    .SI(_00732_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00721_),
    .D(_03531_),
    .SE(net77),
    .SI(_00720_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00722_),
    .D(_03534_),
    .SE(net97),
    .SI(_00673_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00723_),
    .D(_03537_),
    .SE(net97),
    .SI(_00727_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00724_),
    .D(_03540_),
    .SE(net97),
    .SI(_00717_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00725_),
    .D(_03543_),
    .SE(net77),
    .SI(_00733_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00726_),
    .D(_03546_),
    .SE(net97),
    .SI(_00722_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00727_),
    .D(_03549_),
    .SE(net97),
    .SI(_00726_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00673_),
    .D(_03387_),
    .SE(net97),
    .SI(_00675_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00728_),
    .D(_03552_),
    .SE(net77),
    .SI(_00738_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00729_),
    .D(_03555_),
    .SE(net77),
    .SI(_00728_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00730_),
    .D(_03558_),
    .SE(net97),
    .SI(net1920));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00731_),
    .D(_03561_),
    .SE(net97),
    .SI(_00735_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00732_),
    .D(_03564_),
    .SE(net77),
    .SI(_00725_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00733_),
    .D(_03567_),
    .SE(net77),
    .SI(_00852_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00734_),
    .D(_03570_),
    .SE(net77),
    .SI(net2461));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00735_),
    .D(_03573_),
    .SE(net97),
    .SI(_01311_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00736_),
    .D(_03576_),
    .SE(net97),
    .SI(_01312_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00737_),
    .D(_03579_),
    .SE(net97),
    .SI(_00731_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00674_),
    .D(_03390_),
    .SE(net97),
    .SI(_00676_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00738_),
    .D(_03582_),
    .SE(net77),
    .SI(_00739_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00739_),
    .D(_03585_),
    .SE(net77),
    .SI(_00734_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00740_),
    .D(_03588_),
    .SE(net88),
    .SI(_00742_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00741_),
    .D(_03591_),
    .SE(net88),
    .SI(_00740_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00742_),
    .D(_03594_),
    .SE(net88),
    .SI(_00737_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00743_),
    .D(_03597_),
    .SE(net88),
    .SI(_00744_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00744_),
    .D(_03600_),
    .SE(net88),
    .SI(_00741_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00745_),
    .D(_03603_),
    .SE(net88),
    .SI(_00748_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00746_),
    .D(_03606_),
    .SE(net88),
    .SI(_00743_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00747_),
    .D(_03609_),
    .SE(net88),
    .SI(_00745_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00675_),
    .D(_03393_),
    .SE(net97),
    .SI(_00724_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00748_),
    .D(_03612_),
    .SE(net88),
    .SI(_00746_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00749_),
    .D(_03615_),
    .SE(net88),
    .SI(_00750_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00750_),
    .D(_03618_),
    .SE(net88),
    .SI(_00747_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00751_),
    .D(_03621_),
    .SE(net88),
    .SI(_00749_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00752_),
    .D(_03624_),
    .SE(net88),
    .SI(_00753_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00753_),
    .D(_03627_),
    .SE(net88),
    .SI(_00751_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00754_),
    .D(_03630_),
    .SE(net88),
    .SI(_00755_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00755_),
    .D(_03633_),
    .SE(net88),
    .SI(_00752_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00756_),
    .D(_03636_),
    .SE(net77),
    .SI(_00757_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00757_),
    .D(_03639_),
    .SE(net77),
    .SI(_00767_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00676_),
    .D(_03396_),
    .SE(net97),
    .SI(_00677_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00758_),
    .D(_03642_),
    .SE(net88),
    .SI(_00754_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00759_),
    .D(_03645_),
    .SE(net88),
    .SI(_00758_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00760_),
    .D(_03648_),
    .SE(net88),
    .SI(_00759_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00761_),
    .D(_03651_),
    .SE(net88),
    .SI(_00760_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00762_),
    .D(_03654_),
    .SE(net88),
    .SI(_00763_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00763_),
    .D(_03657_),
    .SE(net88),
    .SI(_00761_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00764_),
    .D(_03660_),
    .SE(net88),
    .SI(_00762_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00765_),
    .D(_03663_),
    .SE(net88),
    .SI(_00766_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00766_),
    .D(_03666_),
    .SE(net88),
    .SI(_00764_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00767_),
    .D(_03669_),
    .SE(net88),
    .SI(_00765_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00677_),
    .D(_03399_),
    .SE(net97),
    .SI(_00713_));
 SDFHx1_ASAP7_75t_R \u_queue3.head_valid$_DFF_P_  (.CLK(clknet_leaf_23__01838_),
    .QN(_01313_),
    .D(net2464),
    .SE(net97),
    .SI(_00736_));
 SDFHx1_ASAP7_75t_R \u_queue3.in_flight$_DFF_P_  (.CLK(clknet_leaf_23__01838_),
    .QN(_01312_),
    .D(_04806_),
    .SE(net97),
    .SI(_00723_));
 SDFHx1_ASAP7_75t_R \u_queue3.read_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_14__01838_),
    .QN(_00906_),
    .D(_03858_),
    .SE(net564),
    .SI(_00908_));
 SDFHx1_ASAP7_75t_R \u_queue3.read_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_15__01838_),
    .QN(_00907_),
    .D(_03862_),
    .SE(net79),
    .SI(_00667_));
 SDFHx1_ASAP7_75t_R \u_queue3.read_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_14__01838_),
    .QN(_00908_),
    .D(_03865_),
    .SE(net564),
    .SI(_00901_));
 SDFHx1_ASAP7_75t_R \u_queue3.read_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_14__01838_),
    .QN(_00909_),
    .D(_03869_),
    .SE(net564),
    .SI(_00911_));
 SDFHx1_ASAP7_75t_R \u_queue3.read_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_15__01838_),
    .QN(_00910_),
    .D(_03872_),
    .SE(net79),
    .SI(net1919));
 SDFHx1_ASAP7_75t_R \u_queue3.read_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_14__01838_),
    .QN(_00911_),
    .D(_03874_),
    .SE(net564),
    .SI(_00906_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[0]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00784_),
    .D(_03721_),
    .SE(net564),
    .SI(_00791_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[100]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00884_),
    .D(_03821_),
    .SE(net1854),
    .SI(_00815_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[101]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00885_),
    .D(_03822_),
    .SE(net76),
    .SI(_00899_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[102]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00886_),
    .D(_03823_),
    .SE(net76),
    .SI(_00885_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[103]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00887_),
    .D(_03824_),
    .SE(net1854),
    .SI(_00824_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[104]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00888_),
    .D(_03825_),
    .SE(net96),
    .SI(_00773_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[105]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00889_),
    .D(_03826_),
    .SE(net76),
    .SI(_00812_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[106]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00890_),
    .D(_03827_),
    .SE(net76),
    .SI(_00893_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[107]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00891_),
    .D(_03828_),
    .SE(net76),
    .SI(_00890_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[108]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00892_),
    .D(_03829_),
    .SE(net76),
    .SI(_00817_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[109]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00893_),
    .D(_03830_),
    .SE(net76),
    .SI(_00896_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[10]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00794_),
    .D(_03731_),
    .SE(net564),
    .SI(_00796_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[110]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00894_),
    .D(_03831_),
    .SE(net96),
    .SI(_00892_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[111]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00895_),
    .D(_03832_),
    .SE(net96),
    .SI(_00826_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[112]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00896_),
    .D(_03833_),
    .SE(net76),
    .SI(_00830_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[113]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00897_),
    .D(_03834_),
    .SE(net96),
    .SI(_00832_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[114]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00898_),
    .D(_03835_),
    .SE(net76),
    .SI(_00891_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[115]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00899_),
    .D(_03836_),
    .SE(net76),
    .SI(_00898_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[11]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00795_),
    .D(_03732_),
    .SE(net564),
    .SI(_00794_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[12]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00796_),
    .D(_03733_),
    .SE(net564),
    .SI(_00797_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[13]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00797_),
    .D(_03734_),
    .SE(net564),
    .SI(_00801_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[14]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00798_),
    .D(_03735_),
    .SE(net1874),
    .SI(_00799_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[15]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00799_),
    .D(_03736_),
    .SE(net1874),
    .SI(_00804_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[16]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00800_),
    .D(_03737_),
    .SE(net1874),
    .SI(_00803_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[17]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00801_),
    .D(_03738_),
    .SE(net564),
    .SI(_00786_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[18]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00802_),
    .D(_03739_),
    .SE(net96),
    .SI(_00776_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[19]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00803_),
    .D(_03740_),
    .SE(net1874),
    .SI(_00789_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[1]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00785_),
    .D(_03722_),
    .SE(net1874),
    .SI(_00805_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[20]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00804_),
    .D(_03741_),
    .SE(net96),
    .SI(_00802_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[21]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00805_),
    .D(_03742_),
    .SE(net1874),
    .SI(_00813_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[22]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00806_),
    .D(_03743_),
    .SE(net1874),
    .SI(_00816_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[23]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00807_),
    .D(_03744_),
    .SE(net1874),
    .SI(_00798_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[24]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00808_),
    .D(_03745_),
    .SE(net1874),
    .SI(_00785_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[25]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00809_),
    .D(_03746_),
    .SE(net76),
    .SI(_00823_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[26]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00810_),
    .D(_03747_),
    .SE(net1874),
    .SI(_00825_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[27]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00811_),
    .D(_03748_),
    .SE(net86),
    .SI(_00690_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[28]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00812_),
    .D(_03749_),
    .SE(net76),
    .SI(_00701_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[29]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00813_),
    .D(_03750_),
    .SE(net1874),
    .SI(_00821_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[2]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00786_),
    .D(_03723_),
    .SE(net564),
    .SI(_00787_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[30]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00814_),
    .D(_03751_),
    .SE(net1874),
    .SI(_00819_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[31]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00815_),
    .D(_03752_),
    .SE(net76),
    .SI(_00886_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[32]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00816_),
    .D(_03753_),
    .SE(net1874),
    .SI(_00807_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[33]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00817_),
    .D(_03754_),
    .SE(net76),
    .SI(_00695_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[34]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00818_),
    .D(_03755_),
    .SE(net76),
    .SI(_00782_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[35]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00819_),
    .D(_03756_),
    .SE(net1874),
    .SI(_00822_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[36]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00820_),
    .D(_03757_),
    .SE(net76),
    .SI(_00704_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[37]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00821_),
    .D(_03758_),
    .SE(net1874),
    .SI(_00814_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[38]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00822_),
    .D(_03759_),
    .SE(net1874),
    .SI(_00800_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[39]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00823_),
    .D(_03760_),
    .SE(net76),
    .SI(_00818_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[3]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00787_),
    .D(_03724_),
    .SE(net564),
    .SI(_00790_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[40]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00824_),
    .D(_03761_),
    .SE(net1854),
    .SI(_00829_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[41]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00825_),
    .D(_03762_),
    .SE(net1874),
    .SI(_00833_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[42]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00826_),
    .D(_03763_),
    .SE(net86),
    .SI(net2570));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[43]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00827_),
    .D(_03764_),
    .SE(net1874),
    .SI(_00828_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[44]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00828_),
    .D(_03765_),
    .SE(net1874),
    .SI(_00810_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[45]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00829_),
    .D(_03766_),
    .SE(net1854),
    .SI(_00884_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[46]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00830_),
    .D(_03767_),
    .SE(net96),
    .SI(_00895_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[47]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00831_),
    .D(_03768_),
    .SE(net96),
    .SI(_00827_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[48]$_DFFE_PP_  (.CLK(clknet_leaf_19__01838_),
    .QN(_00832_),
    .D(_03769_),
    .SE(net96),
    .SI(_00683_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[49]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00833_),
    .D(_03770_),
    .SE(net1874),
    .SI(_00788_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[4]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00788_),
    .D(_03725_),
    .SE(net1874),
    .SI(_00808_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[50]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00834_),
    .D(_03771_),
    .SE(net1854),
    .SI(_00887_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[51]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00835_),
    .D(_03772_),
    .SE(net1854),
    .SI(_00854_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[52]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00836_),
    .D(_03773_),
    .SE(net1854),
    .SI(_00835_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[53]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00837_),
    .D(_03774_),
    .SE(net1854),
    .SI(_00834_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[54]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00838_),
    .D(_03775_),
    .SE(net96),
    .SI(_00839_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[55]$_DFFE_PP_  (.CLK(clknet_leaf_18__01838_),
    .QN(_00839_),
    .D(_03776_),
    .SE(net96),
    .SI(_00811_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[56]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00840_),
    .D(_03777_),
    .SE(net85),
    .SI(_00842_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[57]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00841_),
    .D(_03778_),
    .SE(net1854),
    .SI(_00855_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[58]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00842_),
    .D(_03779_),
    .SE(net1854),
    .SI(_00853_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[59]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00843_),
    .D(_03780_),
    .SE(net1854),
    .SI(_00844_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[5]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00789_),
    .D(_03726_),
    .SE(net1874),
    .SI(_00792_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[60]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00844_),
    .D(_03781_),
    .SE(net1854),
    .SI(_00840_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[61]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00845_),
    .D(_03782_),
    .SE(net85),
    .SI(_00841_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[62]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00846_),
    .D(_03783_),
    .SE(net1854),
    .SI(_00843_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[63]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00847_),
    .D(_03784_),
    .SE(net1854),
    .SI(_00846_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[64]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00848_),
    .D(_03785_),
    .SE(net85),
    .SI(_00719_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[65]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00849_),
    .D(_03786_),
    .SE(net85),
    .SI(_00718_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[66]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00850_),
    .D(_03787_),
    .SE(net85),
    .SI(_00849_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[67]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00851_),
    .D(_03788_),
    .SE(net85),
    .SI(_00729_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[68]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00852_),
    .D(_03789_),
    .SE(net85),
    .SI(_00851_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[69]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00853_),
    .D(_03790_),
    .SE(net85),
    .SI(_00845_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[6]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00790_),
    .D(_03727_),
    .SE(net564),
    .SI(_00784_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[70]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00854_),
    .D(_03791_),
    .SE(net85),
    .SI(_00837_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[71]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00855_),
    .D(_03792_),
    .SE(net85),
    .SI(_00836_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[72]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00856_),
    .D(_03793_),
    .SE(net77),
    .SI(_00857_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[73]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00857_),
    .D(_03794_),
    .SE(net77),
    .SI(_00870_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[74]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00858_),
    .D(_03795_),
    .SE(net77),
    .SI(_00871_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[75]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00859_),
    .D(_03796_),
    .SE(net77),
    .SI(_00861_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[76]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00860_),
    .D(_03797_),
    .SE(net85),
    .SI(_00856_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[77]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00861_),
    .D(_03798_),
    .SE(net77),
    .SI(_00866_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[78]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00862_),
    .D(_03799_),
    .SE(net85),
    .SI(_00860_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[79]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00863_),
    .D(_03800_),
    .SE(net85),
    .SI(_00862_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[7]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00791_),
    .D(_03728_),
    .SE(net564),
    .SI(_01314_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[80]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00864_),
    .D(_03801_),
    .SE(net77),
    .SI(_00859_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[81]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00865_),
    .D(_03802_),
    .SE(net77),
    .SI(_00858_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[82]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00866_),
    .D(_03803_),
    .SE(net77),
    .SI(_00868_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[83]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00867_),
    .D(_03804_),
    .SE(net77),
    .SI(_00756_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[84]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00868_),
    .D(_03805_),
    .SE(net77),
    .SI(_00867_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[85]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00869_),
    .D(_03806_),
    .SE(net77),
    .SI(_00865_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[86]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00870_),
    .D(_03807_),
    .SE(net77),
    .SI(_00869_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[87]$_DFFE_PP_  (.CLK(clknet_leaf_23__01838_),
    .QN(_00871_),
    .D(_03808_),
    .SE(net77),
    .SI(_00864_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[88]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00872_),
    .D(_03809_),
    .SE(net85),
    .SI(_00847_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[89]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00873_),
    .D(_03810_),
    .SE(net1854),
    .SI(_00878_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[8]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00792_),
    .D(_03729_),
    .SE(net1874),
    .SI(_00793_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[90]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00874_),
    .D(_03811_),
    .SE(net77),
    .SI(_00875_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[91]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00875_),
    .D(_03812_),
    .SE(net1854),
    .SI(_00880_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[92]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00876_),
    .D(_03813_),
    .SE(net1854),
    .SI(_00879_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[93]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00877_),
    .D(_03814_),
    .SE(net77),
    .SI(_00874_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[94]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00878_),
    .D(_03815_),
    .SE(net1854),
    .SI(_00876_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[95]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00879_),
    .D(_03816_),
    .SE(net1854),
    .SI(_00883_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[96]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00880_),
    .D(_03817_),
    .SE(net1854),
    .SI(_00873_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[97]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00881_),
    .D(_03818_),
    .SE(net85),
    .SI(_00872_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[98]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00882_),
    .D(_03819_),
    .SE(net77),
    .SI(_00877_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[99]$_DFFE_PP_  (.CLK(clknet_leaf_21__01838_),
    .QN(_00883_),
    .D(_03820_),
    .SE(net1854),
    .SI(_00881_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_data[9]$_DFFE_PP_  (.CLK(clknet_leaf_16__01838_),
    .QN(_00793_),
    .D(_03730_),
    .SE(net564),
    .SI(_00795_));
 SDFHx1_ASAP7_75t_R \u_queue3.skid_valid$_SDFF_PP0_  (.CLK(clknet_leaf_23__01838_),
    .QN(_01311_),
    .D(_04805_),
    .SE(net97),
    .SI(_00730_));
 SDFHx1_ASAP7_75t_R \u_queue3.stored$_DFF_P_  (.CLK(clknet_leaf_14__01838_),
    .QN(_01314_),
    .D(_04812_),
    .SE(net564),
    .SI(_00909_));
 fakeregfile_64x64 \u_queue3.u_high.u_macro  (.rdata_out({_01709_,
    _01708_,
    _01707_,
    _01706_,
    _01705_,
    _01704_,
    _01703_,
    _01702_,
    _01701_,
    _01700_,
    _01699_,
    _01698_,
    _01697_,
    _01696_,
    _01695_,
    _01694_,
    _01693_,
    _01692_,
    _01691_,
    _01690_,
    _01689_,
    _01688_,
    _01687_,
    _01686_,
    _01685_,
    _01684_,
    _01683_,
    _01682_,
    _01681_,
    _01680_,
    _01679_,
    _01678_,
    _01677_,
    _01676_,
    _01675_,
    _01674_,
    _01673_,
    _01672_,
    _01671_,
    _01670_,
    _01669_,
    _01668_,
    _01667_,
    _01666_,
    _01665_,
    _01664_,
    _01663_,
    _01662_,
    _01661_,
    _01660_,
    _01659_,
    _01658_,
    _01657_,
    _01656_,
    _01655_,
    _01654_,
    _01653_,
    _01652_,
    _01651_,
    _01650_,
    _01649_,
    _01648_,
    _01647_,
    _01646_}),
    .wdata_in({net1297,
    net1296,
    net1295,
    net1294,
    net1293,
    net1291,
    net1289,
    net1287,
    net1286,
    net1288,
    net1290,
    net1292,
    net1941,
    net255,
    net254,
    net253,
    net2474,
    net2012,
    _01970_,
    _01969_,
    _01968_,
    net2015,
    net245,
    net1995,
    net2000,
    net2576,
    net1954,
    net1958,
    net2013,
    net2571,
    net1966,
    net2469,
    net1970,
    _01955_,
    net1957,
    net2589,
    net1967,
    net1943,
    net1948,
    net1955,
    net2470,
    net2057,
    net220,
    net218,
    net2412,
    net1953,
    net1965,
    net211,
    net2468,
    _01939_,
    _01938_,
    net206,
    net2473,
    net2465,
    net2478,
    net202,
    net201,
    net200,
    net199,
    net198,
    net197,
    net196,
    net195,
    net194}),
    .raddr_in({net2134,
    net310,
    _01997_,
    net308,
    net304,
    net302}),
    .waddr_in({net2493,
    net2030,
    net2494,
    net300,
    net299,
    net2506}),
    .wmask_in({net1516,
    net1514,
    net1512,
    net1510,
    net1508,
    net1506,
    net1504,
    net1502,
    net1500,
    net1498,
    net1496,
    net1494,
    net1492,
    net1490,
    net1488,
    net1486,
    net1484,
    net1482,
    net1480,
    net1478,
    net1476,
    net1474,
    net1472,
    net1470,
    net1468,
    net1466,
    net1464,
    net1462,
    net1461,
    net1463,
    net1465,
    net1467,
    net1469,
    net1471,
    net1473,
    net1475,
    net1477,
    net1479,
    net1481,
    net1483,
    net1485,
    net1487,
    net1489,
    net1491,
    net1493,
    net1495,
    net1497,
    net1499,
    net1501,
    net1503,
    net1505,
    net1507,
    net1509,
    net1511,
    net1513,
    net1515,
    net1517,
    net1518,
    net1519,
    net1520,
    net1521,
    net1522,
    net1523,
    net1524}),
    .wen_in(net1986),
    .ren_in(net594),
    .wclk(memory_clock_6),
    .rclk(memory_clock_6));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1286  (.L(net1286));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1287  (.L(net1287));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1288  (.L(net1288));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1289  (.L(net1289));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1290  (.L(net1290));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1291  (.L(net1291));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1292  (.L(net1292));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1293  (.L(net1293));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1294  (.L(net1294));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1295  (.L(net1295));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1296  (.L(net1296));
 TIELOx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1297  (.L(net1297));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1461  (.H(net1461));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1462  (.H(net1462));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1463  (.H(net1463));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1464  (.H(net1464));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1465  (.H(net1465));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1466  (.H(net1466));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1467  (.H(net1467));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1468  (.H(net1468));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1469  (.H(net1469));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1470  (.H(net1470));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1471  (.H(net1471));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1472  (.H(net1472));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1473  (.H(net1473));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1474  (.H(net1474));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1475  (.H(net1475));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1476  (.H(net1476));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1477  (.H(net1477));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1478  (.H(net1478));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1479  (.H(net1479));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1480  (.H(net1480));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1481  (.H(net1481));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1482  (.H(net1482));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1483  (.H(net1483));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1484  (.H(net1484));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1485  (.H(net1485));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1486  (.H(net1486));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1487  (.H(net1487));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1488  (.H(net1488));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1489  (.H(net1489));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1490  (.H(net1490));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1491  (.H(net1491));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1492  (.H(net1492));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1493  (.H(net1493));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1494  (.H(net1494));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1495  (.H(net1495));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1496  (.H(net1496));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1497  (.H(net1497));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1498  (.H(net1498));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1499  (.H(net1499));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1500  (.H(net1500));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1501  (.H(net1501));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1502  (.H(net1502));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1503  (.H(net1503));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1504  (.H(net1504));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1505  (.H(net1505));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1506  (.H(net1506));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1507  (.H(net1507));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1508  (.H(net1508));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1509  (.H(net1509));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1510  (.H(net1510));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1511  (.H(net1511));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1512  (.H(net1512));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1513  (.H(net1513));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1514  (.H(net1514));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1515  (.H(net1515));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1516  (.H(net1516));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1517  (.H(net1517));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1518  (.H(net1518));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1519  (.H(net1519));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1520  (.H(net1520));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1521  (.H(net1521));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1522  (.H(net1522));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1523  (.H(net1523));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_high.u_macro_1524  (.H(net1524));
 fakeregfile_64x64 \u_queue3.u_low.u_macro  (.rdata_out({_01645_,
    _01644_,
    _01643_,
    _01642_,
    _01641_,
    _01640_,
    _01639_,
    _01638_,
    _01637_,
    _01636_,
    _01635_,
    _01634_,
    _01633_,
    _01632_,
    _01631_,
    _01630_,
    _01629_,
    _01628_,
    _01627_,
    _01626_,
    _01625_,
    _01624_,
    _01623_,
    _01622_,
    _01621_,
    _01620_,
    _01619_,
    _01618_,
    _01617_,
    _01616_,
    _01615_,
    _01614_,
    _01613_,
    _01612_,
    _01611_,
    _01610_,
    _01609_,
    _01608_,
    _01607_,
    _01606_,
    _01605_,
    _01604_,
    _01603_,
    _01602_,
    _01601_,
    _01600_,
    _01599_,
    _01598_,
    _01597_,
    _01596_,
    _01595_,
    _01594_,
    _01593_,
    _01592_,
    _01591_,
    _01590_,
    _01589_,
    _01588_,
    _01587_,
    _01586_,
    _01585_,
    _01584_,
    _01583_,
    _01582_}),
    .wdata_in({net193,
    net192,
    net191,
    net190,
    net189,
    net188,
    net187,
    net186,
    net185,
    net184,
    net183,
    net182,
    net181,
    net180,
    net179,
    net178,
    net177,
    net176,
    net175,
    net174,
    net173,
    net172,
    net171,
    net170,
    net169,
    net168,
    net167,
    net166,
    net165,
    net164,
    net163,
    net162,
    net161,
    net160,
    net159,
    net158,
    net157,
    net156,
    net155,
    net154,
    net153,
    net152,
    net151,
    net150,
    net149,
    net148,
    net147,
    net146,
    net145,
    net144,
    net143,
    net142,
    net141,
    net140,
    net139,
    net138,
    net137,
    net136,
    net135,
    net134,
    net133,
    net132,
    net131,
    net130}),
    .raddr_in({net2047,
    net311,
    net309,
    net307,
    _01995_,
    net2499}),
    .waddr_in({net2172,
    net2631,
    net2170,
    _02002_,
    net2610,
    net296}),
    .wmask_in({net1388,
    net1386,
    net1384,
    net1382,
    net1380,
    net1378,
    net1376,
    net1374,
    net1372,
    net1370,
    net1368,
    net1366,
    net1364,
    net1362,
    net1360,
    net1358,
    net1356,
    net1354,
    net1352,
    net1350,
    net1348,
    net1346,
    net1344,
    net1342,
    net1340,
    net1338,
    net1336,
    net1334,
    _04825_,
    net1335,
    net1337,
    net1339,
    net1341,
    net1343,
    net1345,
    net1347,
    net1349,
    net1351,
    net1353,
    net1355,
    net1357,
    net1359,
    net1361,
    net1363,
    net1365,
    net1367,
    net1369,
    net1371,
    net1373,
    net1375,
    net1377,
    net1379,
    net1381,
    net1383,
    net1385,
    net1387,
    net1389,
    net1390,
    net1391,
    net1392,
    net1393,
    net1394,
    net1395,
    net1396}),
    .wen_in(net1986),
    .ren_in(net594),
    .wclk(memory_clock_7),
    .rclk(memory_clock_7));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1334  (.H(net1334));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1335  (.H(net1335));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1336  (.H(net1336));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1337  (.H(net1337));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1338  (.H(net1338));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1339  (.H(net1339));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1340  (.H(net1340));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1341  (.H(net1341));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1342  (.H(net1342));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1343  (.H(net1343));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1344  (.H(net1344));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1345  (.H(net1345));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1346  (.H(net1346));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1347  (.H(net1347));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1348  (.H(net1348));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1349  (.H(net1349));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1350  (.H(net1350));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1351  (.H(net1351));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1352  (.H(net1352));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1353  (.H(net1353));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1354  (.H(net1354));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1355  (.H(net1355));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1356  (.H(net1356));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1357  (.H(net1357));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1358  (.H(net1358));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1359  (.H(net1359));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1360  (.H(net1360));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1361  (.H(net1361));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1362  (.H(net1362));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1363  (.H(net1363));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1364  (.H(net1364));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1365  (.H(net1365));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1366  (.H(net1366));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1367  (.H(net1367));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1368  (.H(net1368));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1369  (.H(net1369));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1370  (.H(net1370));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1371  (.H(net1371));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1372  (.H(net1372));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1373  (.H(net1373));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1374  (.H(net1374));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1375  (.H(net1375));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1376  (.H(net1376));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1377  (.H(net1377));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1378  (.H(net1378));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1379  (.H(net1379));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1380  (.H(net1380));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1381  (.H(net1381));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1382  (.H(net1382));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1383  (.H(net1383));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1384  (.H(net1384));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1385  (.H(net1385));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1386  (.H(net1386));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1387  (.H(net1387));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1388  (.H(net1388));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1389  (.H(net1389));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1390  (.H(net1390));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1391  (.H(net1391));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1392  (.H(net1392));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1393  (.H(net1393));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1394  (.H(net1394));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1395  (.H(net1395));
 TIEHIx1_ASAP7_75t_L \u_queue3.u_low.u_macro_1396  (.H(net1396));
 SDFHx1_ASAP7_75t_R \u_queue3.write_pointer[0]$_DFFE_PP_  (.CLK(clknet_leaf_13__01838_),
    .QN(_00900_),
    .D(_03839_),
    .SE(net564),
    .SI(net1876));
 SDFHx1_ASAP7_75t_R \u_queue3.write_pointer[1]$_DFFE_PP_  (.CLK(clknet_leaf_14__01838_),
    .QN(_00901_),
    .D(_03841_),
    .SE(net564),
    .SI(_00900_));
 SDFHx1_ASAP7_75t_R \u_queue3.write_pointer[2]$_DFFE_PP_  (.CLK(clknet_leaf_13__01838_),
    .QN(_00902_),
    .D(_03846_),
    .SE(net34),
    .SI(_00235_));
 SDFHx1_ASAP7_75t_R \u_queue3.write_pointer[3]$_DFFE_PP_  (.CLK(clknet_leaf_13__01838_),
    .QN(_00903_),
    .D(_03850_),
    .SE(net34),
    .SI(_00905_));
 SDFHx1_ASAP7_75t_R \u_queue3.write_pointer[4]$_DFFE_PP_  (.CLK(clknet_leaf_13__01838_),
    .QN(_00904_),
    .D(_03853_),
    .SE(net34),
    .SI(_00903_));
 SDFHx1_ASAP7_75t_R \u_queue3.write_pointer[5]$_DFFE_PP_  (.CLK(clknet_leaf_13__01838_),
    .QN(_00905_),
    .D(_03855_),
    .SE(net34),
    .SI(_00902_));
 ICGx1_ASAP7_75t_R \u_queue_gate.u_icg  (.ENA(_02037_),
    .GCLK(_01838_),
    .SE(_04764_),
    .CLK(clknet_leaf_0_clk));
 SDFHx1_ASAP7_75t_R \u_ring.dropped$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01320_),
    .D(_04821_),
    .SE(net1869),
    .SI(_01163_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[0]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01208_),
    .D(net2397),
    .SE(net1869),
    .SI(_01211_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[10]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_01218_),
    .D(_04547_),
    .SE(net53),
    .SI(_01210_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[1]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01209_),
    .D(_04538_),
    .SE(net1869),
    .SI(_01192_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[2]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_01210_),
    .D(_04539_),
    .SE(net53),
    .SI(_00401_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[3]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01211_),
    .D(_04540_),
    .SE(net1869),
    .SI(_01213_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[4]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01212_),
    .D(_04541_),
    .SE(net1869),
    .SI(_01216_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[5]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01213_),
    .D(_04542_),
    .SE(net53),
    .SI(_01214_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[6]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_01214_),
    .D(_04543_),
    .SE(net53),
    .SI(_01218_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[7]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01215_),
    .D(_04544_),
    .SE(net1869),
    .SI(_01320_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[8]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01216_),
    .D(_04545_),
    .SE(net1869),
    .SI(_01208_));
 SDFHx1_ASAP7_75t_R \u_ring.last_command[9]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01217_),
    .D(_04546_),
    .SE(net1869),
    .SI(_01215_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[0]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00400_),
    .D(_02825_),
    .SE(net53),
    .SI(_01227_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[10]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00410_),
    .D(net2396),
    .SE(net75),
    .SI(_00382_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[11]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_00411_),
    .D(_02836_),
    .SE(net1868),
    .SI(_00415_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[12]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00412_),
    .D(_02837_),
    .SE(net1868),
    .SI(_00394_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[13]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00413_),
    .D(_02838_),
    .SE(net1868),
    .SI(_00417_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[14]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_00414_),
    .D(_02839_),
    .SE(net1868),
    .SI(_01234_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[15]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_00415_),
    .D(_02840_),
    .SE(net1868),
    .SI(_00412_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[16]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_00416_),
    .D(_02841_),
    .SE(net75),
    .SI(_00418_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[17]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00417_),
    .D(_02842_),
    .SE(net75),
    .SI(_00416_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[18]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_00418_),
    .D(_02843_),
    .SE(net75),
    .SI(_00420_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[19]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00419_),
    .D(_02844_),
    .SE(net75),
    .SI(_00399_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[1]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00401_),
    .D(_02826_),
    .SE(net53),
    .SI(_01221_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[20]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00420_),
    .D(_02845_),
    .SE(net75),
    .SI(_01241_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[21]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00421_),
    .D(_02846_),
    .SE(net75),
    .SI(_00422_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[22]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00422_),
    .D(_02847_),
    .SE(net75),
    .SI(_00410_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[23]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00423_),
    .D(_02848_),
    .SE(net75),
    .SI(_01239_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[2]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00402_),
    .D(_02827_),
    .SE(net53),
    .SI(_00404_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[3]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00403_),
    .D(_02828_),
    .SE(net53),
    .SI(_00421_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[4]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00404_),
    .D(_02829_),
    .SE(net53),
    .SI(_00369_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[5]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00405_),
    .D(_02830_),
    .SE(net53),
    .SI(_00403_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[6]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00406_),
    .D(_02831_),
    .SE(net53),
    .SI(_00405_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[7]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00407_),
    .D(_02832_),
    .SE(net53),
    .SI(_01224_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[8]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00408_),
    .D(_02833_),
    .SE(net53),
    .SI(_00409_));
 SDFHx1_ASAP7_75t_R \u_ring.next_psn[9]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00409_),
    .D(_02834_),
    .SE(net55),
    .SI(_00378_));
 SDFHx1_ASAP7_75t_R \u_ring.release_wait$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_01304_),
    .D(_04795_),
    .SE(net53),
    .SI(_01305_));
 SDFHx1_ASAP7_75t_R \u_ring.rerun_window[0]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01279_),
    .D(_04753_),
    .SE(net1869),
    .SI(_01282_));
 SDFHx1_ASAP7_75t_R \u_ring.rerun_window[1]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01280_),
    .D(_04756_),
    .SE(net1869),
    .SI(_01279_));
 SDFHx1_ASAP7_75t_R \u_ring.rerun_window[2]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01281_),
    .D(_04760_),
    .SE(net1869),
    .SI(_01304_));
 SDFHx1_ASAP7_75t_R \u_ring.rerun_window[3]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_01282_),
    .D(_04763_),
    .SE(net53),
    .SI(_01281_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[0]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01219_),
    .D(_04550_),
    .SE(net1869),
    .SI(_01228_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[10]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_01229_),
    .D(_04560_),
    .SE(net75),
    .SI(_01240_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[11]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01230_),
    .D(_04561_),
    .SE(net1868),
    .SI(_01235_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[12]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01231_),
    .D(_04562_),
    .SE(net1868),
    .SI(_01233_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[13]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01232_),
    .D(_04563_),
    .SE(net1868),
    .SI(_00411_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[14]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01233_),
    .D(_04564_),
    .SE(net1868),
    .SI(_01236_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[15]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01234_),
    .D(_04565_),
    .SE(net1868),
    .SI(_01232_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[16]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01235_),
    .D(_04566_),
    .SE(net1868),
    .SI(_00414_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[17]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01236_),
    .D(_04567_),
    .SE(net1868),
    .SI(_01237_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[18]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01237_),
    .D(_04568_),
    .SE(net1868),
    .SI(_01230_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[19]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01238_),
    .D(_04569_),
    .SE(net75),
    .SI(_01242_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[1]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01220_),
    .D(_04551_),
    .SE(net1869),
    .SI(_01162_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[20]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01239_),
    .D(_04570_),
    .SE(net1870),
    .SI(_01246_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[21]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_01240_),
    .D(_04571_),
    .SE(net75),
    .SI(_01245_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[22]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01241_),
    .D(_04572_),
    .SE(net1870),
    .SI(_00423_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[23]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_01242_),
    .D(_04573_),
    .SE(net75),
    .SI(_01170_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[24]$_DFFE_PP_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01243_),
    .D(_04574_),
    .SE(net1870),
    .SI(_01173_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[25]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01244_),
    .D(_04575_),
    .SE(net75),
    .SI(_01248_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[26]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01245_),
    .D(_04576_),
    .SE(net75),
    .SI(_01249_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[27]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01246_),
    .D(_04577_),
    .SE(net1870),
    .SI(_01238_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[28]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01247_),
    .D(_04578_),
    .SE(net75),
    .SI(_01250_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[29]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01248_),
    .D(_04579_),
    .SE(net1870),
    .SI(_01229_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[2]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_01221_),
    .D(_04552_),
    .SE(net53),
    .SI(_00400_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[30]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01249_),
    .D(_04580_),
    .SE(net75),
    .SI(_01247_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[31]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01250_),
    .D(_04581_),
    .SE(net1871),
    .SI(_01226_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[3]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_01222_),
    .D(_04553_),
    .SE(net1869),
    .SI(_00406_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[4]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01223_),
    .D(_04554_),
    .SE(net1869),
    .SI(_01190_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[5]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_01224_),
    .D(_04555_),
    .SE(net1869),
    .SI(_01222_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[6]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01225_),
    .D(_04556_),
    .SE(net1869),
    .SI(_00407_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[7]$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01226_),
    .D(_04557_),
    .SE(net1869),
    .SI(_01219_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[8]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_01227_),
    .D(_04558_),
    .SE(net1869),
    .SI(_01225_));
 SDFHx1_ASAP7_75t_R \u_ring.scratch[9]$_DFFE_PP_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01228_),
    .D(_04559_),
    .SE(net1869),
    .SI(_01223_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[0]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00376_),
    .D(_02773_),
    .SE(net55),
    .SI(_00377_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[10]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00386_),
    .D(_02793_),
    .SE(net75),
    .SI(_00389_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[11]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00387_),
    .D(_02795_),
    .SE(net1868),
    .SI(_00391_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[12]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00388_),
    .D(_02797_),
    .SE(net35),
    .SI(_00393_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[13]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00389_),
    .D(_02799_),
    .SE(net1868),
    .SI(_00392_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[14]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00390_),
    .D(_02801_),
    .SE(net1868),
    .SI(_00387_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[15]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00391_),
    .D(_02803_),
    .SE(net1868),
    .SI(_00388_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[16]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00392_),
    .D(_02805_),
    .SE(net1868),
    .SI(_00390_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[17]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00393_),
    .D(_02807_),
    .SE(net35),
    .SI(_00375_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[18]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00394_),
    .D(_02809_),
    .SE(net1868),
    .SI(_00413_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[19]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00395_),
    .D(_02811_),
    .SE(net53),
    .SI(_00379_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[1]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00377_),
    .D(_02775_),
    .SE(net55),
    .SI(_00402_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[20]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00396_),
    .D(_02813_),
    .SE(net75),
    .SI(_00395_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[21]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00397_),
    .D(_02815_),
    .SE(net53),
    .SI(_00419_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[22]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00398_),
    .D(_02817_),
    .SE(net75),
    .SI(_00386_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[23]$_DFFE_PP_  (.CLK(clknet_leaf_2_ring_clk),
    .QN(_00399_),
    .D(_02819_),
    .SE(net75),
    .SI(_00396_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[2]$_DFFE_PP_  (.CLK(clknet_leaf_4_ring_clk),
    .QN(_00378_),
    .D(_02777_),
    .SE(net55),
    .SI(_00376_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[3]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00379_),
    .D(_02779_),
    .SE(net53),
    .SI(_00398_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[4]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00380_),
    .D(_02781_),
    .SE(net55),
    .SI(_00383_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[5]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00381_),
    .D(_02783_),
    .SE(net55),
    .SI(_00380_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[6]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00382_),
    .D(_02785_),
    .SE(net53),
    .SI(_00397_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[7]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00383_),
    .D(_02787_),
    .SE(net55),
    .SI(_00385_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[8]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00384_),
    .D(_02789_),
    .SE(net55),
    .SI(_00381_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_psn[9]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00385_),
    .D(_02791_),
    .SE(net55),
    .SI(_00408_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[0]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00365_),
    .D(_02761_),
    .SE(net55),
    .SI(_00367_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[10]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00375_),
    .D(_02771_),
    .SE(net55),
    .SI(_00370_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[1]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00366_),
    .D(_02762_),
    .SE(net55),
    .SI(_00368_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[2]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00367_),
    .D(_02763_),
    .SE(net55),
    .SI(_00371_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[3]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00368_),
    .D(_02764_),
    .SE(net55),
    .SI(_00365_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[4]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00369_),
    .D(_02765_),
    .SE(net55),
    .SI(_00373_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[5]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00370_),
    .D(_02766_),
    .SE(net55),
    .SI(_00366_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[6]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00371_),
    .D(_02767_),
    .SE(net55),
    .SI(_00374_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[7]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00372_),
    .D(_02768_),
    .SE(net55),
    .SI(_00384_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[8]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00373_),
    .D(_02769_),
    .SE(net55),
    .SI(scan_chain_3_in));
 SDFHx1_ASAP7_75t_R \u_ring.setup_qpn[9]$_DFFE_PP_  (.CLK(clknet_leaf_0_ring_clk),
    .QN(_00374_),
    .D(_02770_),
    .SE(net55),
    .SI(_00372_));
 SDFHx1_ASAP7_75t_R \u_ring.setup_request$_DFFE_PP_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01305_),
    .D(_04797_),
    .SE(net1869),
    .SI(_01212_));
 DFFHQNx1_ASAP7_75t_R \u_ring.u_core_sync.sync_first[0]$_DFF_P_  (.CLK(clknet_leaf_4_ring_clk),
    .D(net584),
    .QN(_01288_));
 DFFHQNx1_ASAP7_75t_R \u_ring.u_core_sync.sync_first[1]$_DFF_P_  (.CLK(clknet_leaf_0_ring_clk),
    .D(_04767_),
    .QN(_01289_));
 DFFHQNx1_ASAP7_75t_R \u_ring.u_core_sync.sync_second[0]$_DFF_P_  (.CLK(clknet_leaf_4_ring_clk),
    .D(_04768_),
    .QN(_01290_));
 DFFHQNx1_ASAP7_75t_R \u_ring.u_core_sync.sync_second[1]$_DFF_P_  (.CLK(clknet_leaf_4_ring_clk),
    .D(_04769_),
    .QN(_01291_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[0]$_DFF_P_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01160_),
    .D(_04425_),
    .SE(net1870),
    .SI(_01178_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[10]$_DFF_P_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01170_),
    .D(_04467_),
    .SE(net1870),
    .SI(_01183_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[11]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01171_),
    .D(_04469_),
    .SE(net1870),
    .SI(_01175_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[12]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01172_),
    .D(_04472_),
    .SE(net1870),
    .SI(_01171_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[13]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01173_),
    .D(_04474_),
    .SE(net1870),
    .SI(_01172_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[14]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01174_),
    .D(_04477_),
    .SE(net1870),
    .SI(_01243_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[15]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01175_),
    .D(_04479_),
    .SE(net1870),
    .SI(_01176_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[16]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01176_),
    .D(_04481_),
    .SE(net1870),
    .SI(_01177_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[17]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01177_),
    .D(_04483_),
    .SE(net1870),
    .SI(_01231_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[18]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01178_),
    .D(_04485_),
    .SE(net1870),
    .SI(_01174_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[19]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01179_),
    .D(_04488_),
    .SE(net1870),
    .SI(_01160_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[1]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01161_),
    .D(net2380),
    .SE(net1871),
    .SI(_01191_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[20]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01180_),
    .D(_04491_),
    .SE(net1870),
    .SI(_01179_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[21]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01181_),
    .D(_04493_),
    .SE(net1870),
    .SI(_01184_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[22]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01182_),
    .D(_04496_),
    .SE(net1870),
    .SI(_01181_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[23]$_DFF_P_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01183_),
    .D(_04498_),
    .SE(net1870),
    .SI(_01244_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[24]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01184_),
    .D(_04500_),
    .SE(net1870),
    .SI(_01180_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[25]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01185_),
    .D(_04502_),
    .SE(net1870),
    .SI(_01187_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[26]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01186_),
    .D(_04504_),
    .SE(net1870),
    .SI(_01185_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[27]$_DFF_P_  (.CLK(clknet_leaf_1_ring_clk),
    .QN(_01187_),
    .D(_04506_),
    .SE(net1870),
    .SI(_01182_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[28]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01188_),
    .D(_04508_),
    .SE(net1871),
    .SI(_01161_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[29]$_DFF_P_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01189_),
    .D(_04510_),
    .SE(net1871),
    .SI(_01186_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[2]$_DFF_P_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01162_),
    .D(_04435_),
    .SE(net1871),
    .SI(_01209_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[30]$_DFF_P_  (.CLK(clknet_leaf_3_ring_clk),
    .QN(_01190_),
    .D(_04512_),
    .SE(net1871),
    .SI(_01188_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[31]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01191_),
    .D(_04514_),
    .SE(net1871),
    .SI(_01220_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[32]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01192_),
    .D(net2368),
    .SE(net1871),
    .SI(_01217_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[33]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01193_),
    .D(net2367),
    .SE(net1871),
    .SI(_01196_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[34]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01194_),
    .D(net2366),
    .SE(net1871),
    .SI(_01193_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[35]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01195_),
    .D(net2371),
    .SE(net1871),
    .SI(_01207_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[36]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01196_),
    .D(net2355),
    .SE(net1871),
    .SI(_01189_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[37]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01197_),
    .D(net2362),
    .SE(net1871),
    .SI(_01204_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[38]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01198_),
    .D(net2358),
    .SE(net1871),
    .SI(_01200_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[39]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01199_),
    .D(net2360),
    .SE(net1871),
    .SI(_01201_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[3]$_DFF_P_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01163_),
    .D(_04439_),
    .SE(net1869),
    .SI(_01195_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[40]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01200_),
    .D(net2351),
    .SE(net1871),
    .SI(_01194_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[41]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01201_),
    .D(net2352),
    .SE(net1871),
    .SI(_01198_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[42]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01202_),
    .D(_04527_),
    .SE(net34),
    .SI(_01203_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[43]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01203_),
    .D(_04530_),
    .SE(net34),
    .SI(net266));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[44]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01204_),
    .D(net2345),
    .SE(net1871),
    .SI(_01199_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[45]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01205_),
    .D(net2365),
    .SE(net1871),
    .SI(_01280_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[46]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01206_),
    .D(net2372),
    .SE(net34),
    .SI(_01202_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[47]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01207_),
    .D(net2363),
    .SE(net1871),
    .SI(_01167_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[4]$_DFF_P_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01164_),
    .D(_04443_),
    .SE(net1869),
    .SI(_01165_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[5]$_DFF_P_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01165_),
    .D(_04447_),
    .SE(net1869),
    .SI(_01168_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[6]$_DFF_P_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01166_),
    .D(_04451_),
    .SE(net1869),
    .SI(_01169_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[7]$_DFF_P_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01167_),
    .D(_04455_),
    .SE(net1871),
    .SI(_01164_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[8]$_DFF_P_  (.CLK(clknet_leaf_5_ring_clk),
    .QN(_01168_),
    .D(_04459_),
    .SE(net1869),
    .SI(_01166_));
 SDFHx1_ASAP7_75t_R \u_ring.u_node.frame[9]$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .QN(_01169_),
    .D(_04463_),
    .SE(net1871),
    .SI(_01205_));
 DFFHQNx1_ASAP7_75t_R \u_ring_reset_sync.sync_first$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .D(net754),
    .QN(_01325_));
 DFFHQNx1_ASAP7_75t_R \u_ring_reset_sync.sync_second$_DFF_P_  (.CLK(clknet_leaf_6_ring_clk),
    .D(_04823_),
    .QN(_01323_));
 SDFHx1_ASAP7_75t_R \u_setup.setup_acknowledge$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_01319_),
    .D(_04820_),
    .SE(net53),
    .SI(_01300_));
 SDFHx1_ASAP7_75t_R \u_setup.setup_pending$_DFF_P_  (.CLK(clknet_leaf_9_clk),
    .QN(_01301_),
    .D(_04403_),
    .SE(net53),
    .SI(_01319_));
 DFFHQNx1_ASAP7_75t_R \u_setup.u_request_sync.sync_first$_DFF_P_  (.CLK(clknet_leaf_10_clk),
    .D(_04796_),
    .QN(_01322_));
 DFFHQNx1_ASAP7_75t_R \u_setup.u_request_sync.sync_second$_DFF_P_  (.CLK(clknet_leaf_10_clk),
    .D(_04791_),
    .QN(_01302_));
endmodule
