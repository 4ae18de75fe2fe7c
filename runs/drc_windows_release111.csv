run,file,column,row
tnr,window0.gds,20,6
tnr,window1.gds,21,8
tnr,window10.gds,21,7
tnr,window11.gds,8,12
tnr,window12.gds,19,9
tnr,window13.gds,9,11
tnr,window14.gds,19,11
tnr,window15.gds,17,8
tnr,window16.gds,6,11
tnr,window17.gds,6,7
tnr,window18.gds,5,14
tnr,window19.gds,9,12
tnr,window2.gds,8,11
tnr,window20.gds,5,9
tnr,window21.gds,20,10
tnr,window22.gds,4,7
tnr,window23.gds,8,10
tnr,window24.gds,20,11
tnr,window25.gds,18,12
tnr,window26.gds,20,8
tnr,window27.gds,18,5
tnr,window28.gds,13,14
tnr,window29.gds,6,9
tnr,window3.gds,5,7
tnr,window30.gds,17,10
tnr,window31.gds,9,14
tnr,window32.gds,4,11
tnr,window33.gds,4,13
tnr,window34.gds,11,5
tnr,window35.gds,13,12
tnr,window36.gds,6,5
tnr,window37.gds,5,2
tnr,window38.gds,9,6
tnr,window39.gds,16,12
tnr,window4.gds,17,9
tnr,window40.gds,10,7
tnr,window41.gds,12,7
tnr,window42.gds,21,5
tnr,window43.gds,9,7
tnr,window44.gds,19,8
tnr,window45.gds,11,12
tnr,window46.gds,6,6
tnr,window47.gds,22,8
tnr,window48.gds,5,1
tnr,window49.gds,10,14
tnr,window5.gds,11,1
tnr,window50.gds,13,9
tnr,window51.gds,4,12
tnr,window52.gds,14,10
tnr,window53.gds,21,11
tnr,window54.gds,16,10
tnr,window55.gds,5,0
tnr,window56.gds,15,8
tnr,window57.gds,2,10
tnr,window58.gds,10,4
tnr,window59.gds,13,5
tnr,window6.gds,15,13
tnr,window60.gds,11,8
tnr,window61.gds,4,9
tnr,window62.gds,13,15
tnr,window63.gds,22,9
tnr,window64.gds,9,8
tnr,window65.gds,10,8
tnr,window66.gds,7,15
tnr,window67.gds,4,2
tnr,window68.gds,4,4
tnr,window69.gds,10,10
tnr,window7.gds,19,7
tnr,window70.gds,15,14
tnr,window71.gds,4,15
tnr,window72.gds,3,11
tnr,window73.gds,8,15
tnr,window8.gds,11,3
tnr,window9.gds,19,10
drc_seed_2,window0.gds,20,6
drc_seed_2,window1.gds,21,8
drc_seed_2,window10.gds,5,8
drc_seed_2,window11.gds,15,13
drc_seed_2,window12.gds,11,3
drc_seed_2,window13.gds,19,9
drc_seed_2,window14.gds,20,9
drc_seed_2,window15.gds,16,13
drc_seed_2,window16.gds,17,8
drc_seed_2,window17.gds,6,11
drc_seed_2,window18.gds,8,13
drc_seed_2,window19.gds,5,10
drc_seed_2,window2.gds,17,13
drc_seed_2,window20.gds,9,12
drc_seed_2,window21.gds,20,7
drc_seed_2,window22.gds,18,11
drc_seed_2,window23.gds,4,7
drc_seed_2,window24.gds,13,11
drc_seed_2,window25.gds,21,10
drc_seed_2,window26.gds,18,5
drc_seed_2,window27.gds,13,14
drc_seed_2,window28.gds,3,10
drc_seed_2,window29.gds,11,7
drc_seed_2,window3.gds,18,13
drc_seed_2,window30.gds,10,6
drc_seed_2,window31.gds,14,8
drc_seed_2,window32.gds,16,12
drc_seed_2,window33.gds,10,7
drc_seed_2,window34.gds,7,12
drc_seed_2,window35.gds,21,9
drc_seed_2,window36.gds,12,9
drc_seed_2,window37.gds,8,7
drc_seed_2,window38.gds,17,2
drc_seed_2,window39.gds,5,5
drc_seed_2,window4.gds,18,6
drc_seed_2,window40.gds,16,7
drc_seed_2,window41.gds,19,12
drc_seed_2,window42.gds,14,9
drc_seed_2,window43.gds,13,9
drc_seed_2,window44.gds,16,11
drc_seed_2,window45.gds,14,10
drc_seed_2,window46.gds,16,5
drc_seed_2,window47.gds,14,11
drc_seed_2,window48.gds,7,7
drc_seed_2,window49.gds,11,15
drc_seed_2,window5.gds,5,12
drc_seed_2,window50.gds,9,5
drc_seed_2,window51.gds,10,4
drc_seed_2,window52.gds,13,5
drc_seed_2,window53.gds,14,6
drc_seed_2,window54.gds,20,5
drc_seed_2,window55.gds,8,14
drc_seed_2,window56.gds,4,6
drc_seed_2,window57.gds,18,4
drc_seed_2,window58.gds,17,1
drc_seed_2,window59.gds,6,4
drc_seed_2,window6.gds,6,12
drc_seed_2,window60.gds,5,15
drc_seed_2,window61.gds,4,2
drc_seed_2,window62.gds,15,14
drc_seed_2,window63.gds,18,14
drc_seed_2,window64.gds,0,10
drc_seed_2,window65.gds,9,9
drc_seed_2,window66.gds,17,0
drc_seed_2,window67.gds,10,0
drc_seed_2,window68.gds,8,15
drc_seed_2,window69.gds,22,4
drc_seed_2,window7.gds,5,7
drc_seed_2,window70.gds,3,8
drc_seed_2,window71.gds,2,2
drc_seed_2,window72.gds,2,0
drc_seed_2,window73.gds,21,2
drc_seed_2,window8.gds,4,10
drc_seed_2,window9.gds,11,1
drc_seed_3,window0.gds,20,6
drc_seed_3,window1.gds,21,8
drc_seed_3,window10.gds,19,7
drc_seed_3,window11.gds,11,3
drc_seed_3,window12.gds,21,7
drc_seed_3,window13.gds,8,12
drc_seed_3,window14.gds,6,8
drc_seed_3,window15.gds,20,9
drc_seed_3,window16.gds,18,10
drc_seed_3,window17.gds,5,14
drc_seed_3,window18.gds,20,10
drc_seed_3,window19.gds,4,7
drc_seed_3,window2.gds,17,13
drc_seed_3,window20.gds,6,13
drc_seed_3,window21.gds,8,10
drc_seed_3,window22.gds,20,11
drc_seed_3,window23.gds,18,7
drc_seed_3,window24.gds,21,10
drc_seed_3,window25.gds,11,11
drc_seed_3,window26.gds,10,13
drc_seed_3,window27.gds,4,8
drc_seed_3,window28.gds,19,5
drc_seed_3,window29.gds,18,5
drc_seed_3,window3.gds,5,12
drc_seed_3,window30.gds,4,14
drc_seed_3,window31.gds,13,14
drc_seed_3,window32.gds,9,13
drc_seed_3,window33.gds,9,14
drc_seed_3,window34.gds,4,11
drc_seed_3,window35.gds,13,12
drc_seed_3,window36.gds,10,6
drc_seed_3,window37.gds,7,9
drc_seed_3,window38.gds,14,8
drc_seed_3,window39.gds,8,6
drc_seed_3,window4.gds,5,7
drc_seed_3,window40.gds,12,7
drc_seed_3,window41.gds,11,10
drc_seed_3,window42.gds,11,12
drc_seed_3,window43.gds,11,6
drc_seed_3,window44.gds,8,7
drc_seed_3,window45.gds,19,13
drc_seed_3,window46.gds,5,5
drc_seed_3,window47.gds,16,7
drc_seed_3,window48.gds,19,12
drc_seed_3,window49.gds,17,6
drc_seed_3,window5.gds,18,8
drc_seed_3,window50.gds,14,10
drc_seed_3,window51.gds,5,6
drc_seed_3,window52.gds,12,8
drc_seed_3,window53.gds,17,3
drc_seed_3,window54.gds,11,15
drc_seed_3,window55.gds,13,6
drc_seed_3,window56.gds,22,5
drc_seed_3,window57.gds,1,10
drc_seed_3,window58.gds,15,9
drc_seed_3,window59.gds,7,14
drc_seed_3,window6.gds,11,2
drc_seed_3,window60.gds,22,6
drc_seed_3,window61.gds,22,10
drc_seed_3,window62.gds,8,14
drc_seed_3,window63.gds,16,4
drc_seed_3,window64.gds,15,5
drc_seed_3,window65.gds,11,9
drc_seed_3,window66.gds,10,8
drc_seed_3,window67.gds,5,15
drc_seed_3,window68.gds,10,10
drc_seed_3,window69.gds,10,15
drc_seed_3,window7.gds,4,10
drc_seed_3,window70.gds,3,5
drc_seed_3,window71.gds,19,4
drc_seed_3,window72.gds,14,15
drc_seed_3,window73.gds,0,11
drc_seed_3,window8.gds,11,1
drc_seed_3,window9.gds,15,13
drc_seed_4,window0.gds,20,6
drc_seed_4,window1.gds,21,8
drc_seed_4,window10.gds,5,8
drc_seed_4,window11.gds,6,8
drc_seed_4,window12.gds,5,13
drc_seed_4,window13.gds,7,11
drc_seed_4,window14.gds,11,4
drc_seed_4,window15.gds,9,11
drc_seed_4,window16.gds,8,13
drc_seed_4,window17.gds,9,12
drc_seed_4,window18.gds,20,7
drc_seed_4,window19.gds,5,9
drc_seed_4,window2.gds,19,6
drc_seed_4,window20.gds,20,10
drc_seed_4,window21.gds,4,7
drc_seed_4,window22.gds,13,11
drc_seed_4,window23.gds,18,7
drc_seed_4,window24.gds,12,11
drc_seed_4,window25.gds,12,14
drc_seed_4,window26.gds,11,14
drc_seed_4,window27.gds,20,8
drc_seed_4,window28.gds,4,8
drc_seed_4,window29.gds,18,5
drc_seed_4,window3.gds,18,6
drc_seed_4,window30.gds,4,14
drc_seed_4,window31.gds,6,9
drc_seed_4,window32.gds,9,13
drc_seed_4,window33.gds,9,14
drc_seed_4,window34.gds,15,12
drc_seed_4,window35.gds,3,10
drc_seed_4,window36.gds,7,10
drc_seed_4,window37.gds,6,5
drc_seed_4,window38.gds,11,13
drc_seed_4,window39.gds,11,7
drc_seed_4,window4.gds,8,11
drc_seed_4,window40.gds,10,6
drc_seed_4,window41.gds,10,12
drc_seed_4,window42.gds,7,9
drc_seed_4,window43.gds,15,7
drc_seed_4,window44.gds,16,12
drc_seed_4,window45.gds,10,7
drc_seed_4,window46.gds,8,6
drc_seed_4,window47.gds,12,7
drc_seed_4,window48.gds,9,7
drc_seed_4,window49.gds,19,8
drc_seed_4,window5.gds,18,9
drc_seed_4,window50.gds,11,12
drc_seed_4,window51.gds,19,13
drc_seed_4,window52.gds,17,2
drc_seed_4,window53.gds,15,6
drc_seed_4,window54.gds,19,12
drc_seed_4,window55.gds,13,9
drc_seed_4,window56.gds,16,11
drc_seed_4,window57.gds,21,11
drc_seed_4,window58.gds,14,11
drc_seed_4,window59.gds,13,8
drc_seed_4,window6.gds,17,9
drc_seed_4,window60.gds,15,8
drc_seed_4,window61.gds,7,14
drc_seed_4,window62.gds,8,8
drc_seed_4,window63.gds,14,7
drc_seed_4,window64.gds,22,9
drc_seed_4,window65.gds,18,4
drc_seed_4,window66.gds,6,15
drc_seed_4,window67.gds,4,4
drc_seed_4,window68.gds,10,15
drc_seed_4,window69.gds,12,0
drc_seed_4,window7.gds,11,2
drc_seed_4,window70.gds,3,14
drc_seed_4,window71.gds,20,2
drc_seed_4,window72.gds,3,7
drc_seed_4,window73.gds,2,9
drc_seed_4,window8.gds,12,10
drc_seed_4,window9.gds,11,1
drc_seed_5,window0.gds,21,8
drc_seed_5,window1.gds,21,6
drc_seed_5,window10.gds,21,7
drc_seed_5,window11.gds,19,9
drc_seed_5,window12.gds,20,9
drc_seed_5,window13.gds,8,13
drc_seed_5,window14.gds,9,12
drc_seed_5,window15.gds,20,10
drc_seed_5,window16.gds,18,12
drc_seed_5,window17.gds,18,7
drc_seed_5,window18.gds,12,14
drc_seed_5,window19.gds,11,11
drc_seed_5,window2.gds,17,13
drc_seed_5,window20.gds,11,14
drc_seed_5,window21.gds,8,9
drc_seed_5,window22.gds,12,13
drc_seed_5,window23.gds,20,8
drc_seed_5,window24.gds,18,5
drc_seed_5,window25.gds,4,14
drc_seed_5,window26.gds,13,14
drc_seed_5,window27.gds,17,10
drc_seed_5,window28.gds,9,13
drc_seed_5,window29.gds,6,14
drc_seed_5,window3.gds,8,11
drc_seed_5,window30.gds,6,10
drc_seed_5,window31.gds,15,12
drc_seed_5,window32.gds,3,10
drc_seed_5,window33.gds,7,13
drc_seed_5,window34.gds,11,5
drc_seed_5,window35.gds,6,5
drc_seed_5,window36.gds,5,2
drc_seed_5,window37.gds,16,8
drc_seed_5,window38.gds,16,6
drc_seed_5,window39.gds,10,11
drc_seed_5,window4.gds,6,12
drc_seed_5,window40.gds,9,7
drc_seed_5,window41.gds,17,5
drc_seed_5,window42.gds,12,12
drc_seed_5,window43.gds,8,7
drc_seed_5,window44.gds,15,6
drc_seed_5,window45.gds,5,5
drc_seed_5,window46.gds,10,14
drc_seed_5,window47.gds,17,6
drc_seed_5,window48.gds,13,9
drc_seed_5,window49.gds,12,6
drc_seed_5,window5.gds,17,9
drc_seed_5,window50.gds,16,11
drc_seed_5,window51.gds,14,10
drc_seed_5,window52.gds,12,8
drc_seed_5,window53.gds,7,7
drc_seed_5,window54.gds,5,0
drc_seed_5,window55.gds,17,3
drc_seed_5,window56.gds,22,6
drc_seed_5,window57.gds,14,6
drc_seed_5,window58.gds,7,8
drc_seed_5,window59.gds,7,5
drc_seed_5,window6.gds,4,10
drc_seed_5,window60.gds,12,15
drc_seed_5,window61.gds,16,4
drc_seed_5,window62.gds,15,5
drc_seed_5,window63.gds,9,10
drc_seed_5,window64.gds,9,8
drc_seed_5,window65.gds,6,4
drc_seed_5,window66.gds,4,4
drc_seed_5,window67.gds,12,3
drc_seed_5,window68.gds,10,2
drc_seed_5,window69.gds,19,4
drc_seed_5,window7.gds,5,8
drc_seed_5,window70.gds,19,14
drc_seed_5,window71.gds,8,4
drc_seed_5,window72.gds,6,0
drc_seed_5,window73.gds,2,6
drc_seed_5,window8.gds,15,13
drc_seed_5,window9.gds,19,10
drc_seed_6,window0.gds,20,6
drc_seed_6,window1.gds,17,13
drc_seed_6,window10.gds,19,10
drc_seed_6,window11.gds,21,7
drc_seed_6,window12.gds,8,12
drc_seed_6,window13.gds,6,8
drc_seed_6,window14.gds,7,11
drc_seed_6,window15.gds,19,11
drc_seed_6,window16.gds,17,8
drc_seed_6,window17.gds,6,11
drc_seed_6,window18.gds,5,14
drc_seed_6,window19.gds,5,10
drc_seed_6,window2.gds,18,6
drc_seed_6,window20.gds,18,11
drc_seed_6,window21.gds,4,7
drc_seed_6,window22.gds,6,13
drc_seed_6,window23.gds,13,11
drc_seed_6,window24.gds,18,7
drc_seed_6,window25.gds,12,14
drc_seed_6,window26.gds,21,10
drc_seed_6,window27.gds,20,8
drc_seed_6,window28.gds,10,13
drc_seed_6,window29.gds,9,14
drc_seed_6,window3.gds,8,11
drc_seed_6,window30.gds,15,12
drc_seed_6,window31.gds,4,13
drc_seed_6,window32.gds,7,13
drc_seed_6,window33.gds,17,4
drc_seed_6,window34.gds,5,2
drc_seed_6,window35.gds,9,6
drc_seed_6,window36.gds,10,5
drc_seed_6,window37.gds,7,9
drc_seed_6,window38.gds,12,7
drc_seed_6,window39.gds,21,5
drc_seed_6,window4.gds,5,7
drc_seed_6,window40.gds,14,13
drc_seed_6,window41.gds,11,10
drc_seed_6,window42.gds,13,7
drc_seed_6,window43.gds,17,5
drc_seed_6,window44.gds,12,9
drc_seed_6,window45.gds,11,12
drc_seed_6,window46.gds,12,12
drc_seed_6,window47.gds,15,6
drc_seed_6,window48.gds,5,5
drc_seed_6,window49.gds,10,14
drc_seed_6,window5.gds,17,9
drc_seed_6,window50.gds,19,12
drc_seed_6,window51.gds,13,9
drc_seed_6,window52.gds,4,12
drc_seed_6,window53.gds,14,12
drc_seed_6,window54.gds,5,6
drc_seed_6,window55.gds,15,11
drc_seed_6,window56.gds,13,8
drc_seed_6,window57.gds,15,8
drc_seed_6,window58.gds,10,4
drc_seed_6,window59.gds,7,14
drc_seed_6,window6.gds,4,10
drc_seed_6,window60.gds,11,8
drc_seed_6,window61.gds,14,6
drc_seed_6,window62.gds,20,5
drc_seed_6,window63.gds,7,5
drc_seed_6,window64.gds,9,8
drc_seed_6,window65.gds,11,9
drc_seed_6,window66.gds,6,4
drc_seed_6,window67.gds,22,11
drc_seed_6,window68.gds,7,15
drc_seed_6,window69.gds,14,5
drc_seed_6,window7.gds,12,10
drc_seed_6,window70.gds,18,2
drc_seed_6,window71.gds,10,15
drc_seed_6,window72.gds,20,13
drc_seed_6,window73.gds,15,0
drc_seed_6,window8.gds,15,13
drc_seed_6,window9.gds,11,3
drc_seed_7,window0.gds,19,6
drc_seed_7,window1.gds,18,6
drc_seed_7,window10.gds,19,9
drc_seed_7,window11.gds,9,11
drc_seed_7,window12.gds,19,11
drc_seed_7,window13.gds,17,8
drc_seed_7,window14.gds,5,14
drc_seed_7,window15.gds,8,13
drc_seed_7,window16.gds,8,10
drc_seed_7,window17.gds,13,11
drc_seed_7,window18.gds,18,7
drc_seed_7,window19.gds,12,11
drc_seed_7,window2.gds,6,12
drc_seed_7,window20.gds,12,14
drc_seed_7,window21.gds,21,10
drc_seed_7,window22.gds,11,14
drc_seed_7,window23.gds,12,13
drc_seed_7,window24.gds,18,5
drc_seed_7,window25.gds,13,14
drc_seed_7,window26.gds,17,10
drc_seed_7,window27.gds,6,14
drc_seed_7,window28.gds,9,14
drc_seed_7,window29.gds,4,11
drc_seed_7,window3.gds,11,2
drc_seed_7,window30.gds,6,10
drc_seed_7,window31.gds,3,10
drc_seed_7,window32.gds,7,10
drc_seed_7,window33.gds,13,12
drc_seed_7,window34.gds,11,7
drc_seed_7,window35.gds,16,8
drc_seed_7,window36.gds,16,6
drc_seed_7,window37.gds,9,6
drc_seed_7,window38.gds,7,9
drc_seed_7,window39.gds,10,7
drc_seed_7,window4.gds,12,10
drc_seed_7,window40.gds,8,6
drc_seed_7,window41.gds,12,7
drc_seed_7,window42.gds,14,13
drc_seed_7,window43.gds,9,7
drc_seed_7,window44.gds,17,5
drc_seed_7,window45.gds,22,8
drc_seed_7,window46.gds,7,6
drc_seed_7,window47.gds,5,5
drc_seed_7,window48.gds,14,9
drc_seed_7,window49.gds,4,12
drc_seed_7,window5.gds,11,1
drc_seed_7,window50.gds,14,10
drc_seed_7,window51.gds,14,12
drc_seed_7,window52.gds,16,5
drc_seed_7,window53.gds,5,6
drc_seed_7,window54.gds,16,10
drc_seed_7,window55.gds,5,0
drc_seed_7,window56.gds,11,15
drc_seed_7,window57.gds,22,5
drc_seed_7,window58.gds,8,8
drc_seed_7,window59.gds,13,5
drc_seed_7,window6.gds,19,7
drc_seed_7,window60.gds,11,8
drc_seed_7,window61.gds,22,6
drc_seed_7,window62.gds,20,5
drc_seed_7,window63.gds,22,10
drc_seed_7,window64.gds,7,8
drc_seed_7,window65.gds,16,4
drc_seed_7,window66.gds,18,4
drc_seed_7,window67.gds,6,4
drc_seed_7,window68.gds,22,11
drc_seed_7,window69.gds,10,3
drc_seed_7,window7.gds,19,10
drc_seed_7,window70.gds,18,3
drc_seed_7,window71.gds,13,4
drc_seed_7,window72.gds,18,14
drc_seed_7,window73.gds,3,15
drc_seed_7,window8.gds,5,11
drc_seed_7,window9.gds,8,12
drc_seed_8,window0.gds,19,6
drc_seed_8,window1.gds,18,13
drc_seed_8,window10.gds,19,9
drc_seed_8,window11.gds,16,13
drc_seed_8,window12.gds,11,4
drc_seed_8,window13.gds,9,11
drc_seed_8,window14.gds,18,10
drc_seed_8,window15.gds,6,7
drc_seed_8,window16.gds,8,13
drc_seed_8,window17.gds,5,10
drc_seed_8,window18.gds,4,7
drc_seed_8,window19.gds,20,11
drc_seed_8,window2.gds,5,12
drc_seed_8,window20.gds,18,12
drc_seed_8,window21.gds,13,11
drc_seed_8,window22.gds,18,7
drc_seed_8,window23.gds,12,11
drc_seed_8,window24.gds,12,14
drc_seed_8,window25.gds,11,14
drc_seed_8,window26.gds,20,8
drc_seed_8,window27.gds,18,5
drc_seed_8,window28.gds,13,14
drc_seed_8,window29.gds,4,11
drc_seed_8,window3.gds,8,11
drc_seed_8,window30.gds,4,13
drc_seed_8,window31.gds,11,5
drc_seed_8,window32.gds,7,10
drc_seed_8,window33.gds,13,12
drc_seed_8,window34.gds,11,13
drc_seed_8,window35.gds,13,10
drc_seed_8,window36.gds,10,12
drc_seed_8,window37.gds,16,6
drc_seed_8,window38.gds,7,9
drc_seed_8,window39.gds,10,7
drc_seed_8,window4.gds,18,9
drc_seed_8,window40.gds,7,12
drc_seed_8,window41.gds,14,13
drc_seed_8,window42.gds,13,7
drc_seed_8,window43.gds,8,7
drc_seed_8,window44.gds,22,8
drc_seed_8,window45.gds,17,2
drc_seed_8,window46.gds,15,6
drc_seed_8,window47.gds,16,7
drc_seed_8,window48.gds,16,5
drc_seed_8,window49.gds,15,11
drc_seed_8,window5.gds,5,7
drc_seed_8,window50.gds,21,11
drc_seed_8,window51.gds,12,8
drc_seed_8,window52.gds,13,6
drc_seed_8,window53.gds,22,5
drc_seed_8,window54.gds,13,5
drc_seed_8,window55.gds,11,8
drc_seed_8,window56.gds,14,6
drc_seed_8,window57.gds,4,5
drc_seed_8,window58.gds,13,15
drc_seed_8,window59.gds,16,4
drc_seed_8,window6.gds,18,8
drc_seed_8,window60.gds,4,6
drc_seed_8,window61.gds,6,4
drc_seed_8,window62.gds,8,5
drc_seed_8,window63.gds,4,2
drc_seed_8,window64.gds,10,15
drc_seed_8,window65.gds,20,13
drc_seed_8,window66.gds,20,12
drc_seed_8,window67.gds,7,4
drc_seed_8,window68.gds,19,4
drc_seed_8,window69.gds,6,2
drc_seed_8,window7.gds,19,7
drc_seed_8,window70.gds,14,15
drc_seed_8,window71.gds,6,3
drc_seed_8,window72.gds,20,0
drc_seed_8,window73.gds,21,12
drc_seed_8,window8.gds,8,12
drc_seed_8,window9.gds,5,13
drc_seed_9,window0.gds,21,6
drc_seed_9,window1.gds,18,6
drc_seed_9,window10.gds,5,13
drc_seed_9,window11.gds,20,9
drc_seed_9,window12.gds,11,4
drc_seed_9,window13.gds,17,8
drc_seed_9,window14.gds,5,14
drc_seed_9,window15.gds,8,13
drc_seed_9,window16.gds,9,12
drc_seed_9,window17.gds,4,7
drc_seed_9,window18.gds,12,11
drc_seed_9,window19.gds,21,10
drc_seed_9,window2.gds,8,11
drc_seed_9,window20.gds,11,14
drc_seed_9,window21.gds,10,13
drc_seed_9,window22.gds,19,5
drc_seed_9,window23.gds,18,5
drc_seed_9,window24.gds,4,14
drc_seed_9,window25.gds,6,9
drc_seed_9,window26.gds,6,14
drc_seed_9,window27.gds,4,11
drc_seed_9,window28.gds,15,12
drc_seed_9,window29.gds,11,5
drc_seed_9,window3.gds,5,7
drc_seed_9,window30.gds,7,10
drc_seed_9,window31.gds,13,12
drc_seed_9,window32.gds,6,5
drc_seed_9,window33.gds,5,2
drc_seed_9,window34.gds,10,12
drc_seed_9,window35.gds,16,8
drc_seed_9,window36.gds,17,12
drc_seed_9,window37.gds,16,6
drc_seed_9,window38.gds,10,5
drc_seed_9,window39.gds,7,9
drc_seed_9,window4.gds,17,9
drc_seed_9,window40.gds,15,7
drc_seed_9,window41.gds,7,12
drc_seed_9,window42.gds,12,12
drc_seed_9,window43.gds,8,7
drc_seed_9,window44.gds,22,8
drc_seed_9,window45.gds,17,2
drc_seed_9,window46.gds,10,14
drc_seed_9,window47.gds,13,9
drc_seed_9,window48.gds,12,6
drc_seed_9,window49.gds,16,11
drc_seed_9,window5.gds,11,2
drc_seed_9,window50.gds,14,10
drc_seed_9,window51.gds,21,11
drc_seed_9,window52.gds,14,11
drc_seed_9,window53.gds,16,10
drc_seed_9,window54.gds,17,11
drc_seed_9,window55.gds,13,6
drc_seed_9,window56.gds,1,10
drc_seed_9,window57.gds,14,6
drc_seed_9,window58.gds,4,5
drc_seed_9,window59.gds,13,13
drc_seed_9,window6.gds,12,10
drc_seed_9,window60.gds,22,9
drc_seed_9,window61.gds,16,4
drc_seed_9,window62.gds,11,9
drc_seed_9,window63.gds,6,15
drc_seed_9,window64.gds,14,14
drc_seed_9,window65.gds,4,2
drc_seed_9,window66.gds,4,4
drc_seed_9,window67.gds,16,14
drc_seed_9,window68.gds,15,14
drc_seed_9,window69.gds,18,3
drc_seed_9,window7.gds,19,7
drc_seed_9,window70.gds,10,1
drc_seed_9,window71.gds,10,2
drc_seed_9,window72.gds,7,4
drc_seed_9,window73.gds,2,15
drc_seed_9,window8.gds,5,11
drc_seed_9,window9.gds,6,8
drc_seed_10,window0.gds,20,6
drc_seed_10,window1.gds,21,6
drc_seed_10,window10.gds,15,13
drc_seed_10,window11.gds,11,3
drc_seed_10,window12.gds,19,10
drc_seed_10,window13.gds,21,7
drc_seed_10,window14.gds,19,11
drc_seed_10,window15.gds,18,10
drc_seed_10,window16.gds,5,14
drc_seed_10,window17.gds,8,13
drc_seed_10,window18.gds,6,13
drc_seed_10,window19.gds,20,11
drc_seed_10,window2.gds,19,6
drc_seed_10,window20.gds,12,11
drc_seed_10,window21.gds,11,11
drc_seed_10,window22.gds,11,14
drc_seed_10,window23.gds,12,13
drc_seed_10,window24.gds,4,8
drc_seed_10,window25.gds,6,14
drc_seed_10,window26.gds,9,14
drc_seed_10,window27.gds,4,13
drc_seed_10,window28.gds,11,5
drc_seed_10,window29.gds,13,12
drc_seed_10,window3.gds,17,13
drc_seed_10,window30.gds,11,13
drc_seed_10,window31.gds,10,12
drc_seed_10,window32.gds,16,8
drc_seed_10,window33.gds,17,12
drc_seed_10,window34.gds,16,6
drc_seed_10,window35.gds,16,12
drc_seed_10,window36.gds,10,7
drc_seed_10,window37.gds,12,7
drc_seed_10,window38.gds,21,9
drc_seed_10,window39.gds,21,5
drc_seed_10,window4.gds,18,13
drc_seed_10,window40.gds,14,13
drc_seed_10,window41.gds,17,5
drc_seed_10,window42.gds,17,7
drc_seed_10,window43.gds,11,6
drc_seed_10,window44.gds,8,7
drc_seed_10,window45.gds,5,1
drc_seed_10,window46.gds,17,2
drc_seed_10,window47.gds,15,6
drc_seed_10,window48.gds,16,7
drc_seed_10,window49.gds,10,14
drc_seed_10,window5.gds,18,6
drc_seed_10,window50.gds,17,6
drc_seed_10,window51.gds,12,6
drc_seed_10,window52.gds,4,12
drc_seed_10,window53.gds,16,5
drc_seed_10,window54.gds,14,11
drc_seed_10,window55.gds,16,10
drc_seed_10,window56.gds,13,8
drc_seed_10,window57.gds,7,7
drc_seed_10,window58.gds,1,10
drc_seed_10,window59.gds,15,9
drc_seed_10,window6.gds,8,11
drc_seed_10,window60.gds,8,8
drc_seed_10,window61.gds,22,10
drc_seed_10,window62.gds,9,10
drc_seed_10,window63.gds,11,9
drc_seed_10,window64.gds,16,14
drc_seed_10,window65.gds,4,15
drc_seed_10,window66.gds,12,3
drc_seed_10,window67.gds,15,4
drc_seed_10,window68.gds,10,1
drc_seed_10,window69.gds,10,2
drc_seed_10,window7.gds,18,9
drc_seed_10,window70.gds,12,2
drc_seed_10,window71.gds,4,1
drc_seed_10,window72.gds,2,2
drc_seed_10,window73.gds,1,2
drc_seed_10,window8.gds,12,10
drc_seed_10,window9.gds,11,1
drc_seed_11,window0.gds,21,6
drc_seed_11,window1.gds,19,6
drc_seed_11,window10.gds,5,8
drc_seed_11,window11.gds,5,11
drc_seed_11,window12.gds,8,12
drc_seed_11,window13.gds,5,13
drc_seed_11,window14.gds,19,9
drc_seed_11,window15.gds,7,11
drc_seed_11,window16.gds,17,8
drc_seed_11,window17.gds,5,14
drc_seed_11,window18.gds,5,10
drc_seed_11,window19.gds,20,7
drc_seed_11,window2.gds,17,13
drc_seed_11,window20.gds,4,7
drc_seed_11,window21.gds,20,11
drc_seed_11,window22.gds,18,12
drc_seed_11,window23.gds,11,14
drc_seed_11,window24.gds,8,9
drc_seed_11,window25.gds,12,13
drc_seed_11,window26.gds,4,8
drc_seed_11,window27.gds,6,9
drc_seed_11,window28.gds,17,10
drc_seed_11,window29.gds,6,14
drc_seed_11,window3.gds,18,13
drc_seed_11,window30.gds,9,14
drc_seed_11,window31.gds,4,11
drc_seed_11,window32.gds,7,13
drc_seed_11,window33.gds,11,5
drc_seed_11,window34.gds,6,5
drc_seed_11,window35.gds,11,13
drc_seed_11,window36.gds,16,8
drc_seed_11,window37.gds,17,12
drc_seed_11,window38.gds,16,6
drc_seed_11,window39.gds,7,9
drc_seed_11,window4.gds,8,11
drc_seed_11,window40.gds,15,7
drc_seed_11,window41.gds,12,7
drc_seed_11,window42.gds,14,13
drc_seed_11,window43.gds,11,10
drc_seed_11,window44.gds,17,5
drc_seed_11,window45.gds,12,9
drc_seed_11,window46.gds,11,12
drc_seed_11,window47.gds,12,12
drc_seed_11,window48.gds,8,7
drc_seed_11,window49.gds,15,6
drc_seed_11,window5.gds,5,7
drc_seed_11,window50.gds,10,14
drc_seed_11,window51.gds,19,12
drc_seed_11,window52.gds,14,9
drc_seed_11,window53.gds,14,10
drc_seed_11,window54.gds,12,5
drc_seed_11,window55.gds,5,6
drc_seed_11,window56.gds,15,11
drc_seed_11,window57.gds,16,10
drc_seed_11,window58.gds,10,4
drc_seed_11,window59.gds,14,7
drc_seed_11,window6.gds,17,9
drc_seed_11,window60.gds,14,6
drc_seed_11,window61.gds,4,5
drc_seed_11,window62.gds,15,5
drc_seed_11,window63.gds,18,4
drc_seed_11,window64.gds,6,15
drc_seed_11,window65.gds,14,5
drc_seed_11,window66.gds,14,14
drc_seed_11,window67.gds,4,4
drc_seed_11,window68.gds,10,3
drc_seed_11,window69.gds,18,3
drc_seed_11,window7.gds,11,2
drc_seed_11,window70.gds,3,4
drc_seed_11,window71.gds,17,0
drc_seed_11,window72.gds,19,14
drc_seed_11,window73.gds,4,3
drc_seed_11,window8.gds,4,10
drc_seed_11,window9.gds,11,1
drc_seed_12,window0.gds,20,6
drc_seed_12,window1.gds,21,6
drc_seed_12,window10.gds,8,12
drc_seed_12,window11.gds,19,9
drc_seed_12,window12.gds,7,11
drc_seed_12,window13.gds,9,11
drc_seed_12,window14.gds,18,10
drc_seed_12,window15.gds,8,13
drc_seed_12,window16.gds,9,12
drc_seed_12,window17.gds,5,9
drc_seed_12,window18.gds,20,11
drc_seed_12,window19.gds,21,10
drc_seed_12,window2.gds,5,12
drc_seed_12,window20.gds,20,8
drc_seed_12,window21.gds,4,8
drc_seed_12,window22.gds,18,5
drc_seed_12,window23.gds,4,14
drc_seed_12,window24.gds,4,11
drc_seed_12,window25.gds,11,5
drc_seed_12,window26.gds,13,12
drc_seed_12,window27.gds,5,2
drc_seed_12,window28.gds,10,6
drc_seed_12,window29.gds,10,5
drc_seed_12,window3.gds,8,11
drc_seed_12,window30.gds,7,9
drc_seed_12,window31.gds,15,7
drc_seed_12,window32.gds,14,8
drc_seed_12,window33.gds,16,9
drc_seed_12,window34.gds,16,12
drc_seed_12,window35.gds,7,12
drc_seed_12,window36.gds,12,7
drc_seed_12,window37.gds,10,11
drc_seed_12,window38.gds,11,10
drc_seed_12,window39.gds,13,7
drc_seed_12,window4.gds,18,9
drc_seed_12,window40.gds,12,9
drc_seed_12,window41.gds,6,6
drc_seed_12,window42.gds,17,2
drc_seed_12,window43.gds,7,6
drc_seed_12,window44.gds,14,9
drc_seed_12,window45.gds,14,10
drc_seed_12,window46.gds,12,5
drc_seed_12,window47.gds,15,11
drc_seed_12,window48.gds,14,11
drc_seed_12,window49.gds,12,8
drc_seed_12,window5.gds,5,7
drc_seed_12,window50.gds,16,10
drc_seed_12,window51.gds,7,7
drc_seed_12,window52.gds,11,0
drc_seed_12,window53.gds,11,15
drc_seed_12,window54.gds,9,5
drc_seed_12,window55.gds,2,10
drc_seed_12,window56.gds,10,4
drc_seed_12,window57.gds,15,10
drc_seed_12,window58.gds,22,6
drc_seed_12,window59.gds,20,5
drc_seed_12,window6.gds,17,9
drc_seed_12,window60.gds,22,7
drc_seed_12,window61.gds,16,4
drc_seed_12,window62.gds,4,6
drc_seed_12,window63.gds,17,1
drc_seed_12,window64.gds,11,9
drc_seed_12,window65.gds,10,8
drc_seed_12,window66.gds,14,14
drc_seed_12,window67.gds,5,3
drc_seed_12,window68.gds,15,14
drc_seed_12,window69.gds,12,1
drc_seed_12,window7.gds,11,1
drc_seed_12,window70.gds,12,2
drc_seed_12,window71.gds,3,5
drc_seed_12,window72.gds,19,14
drc_seed_12,window73.gds,3,1
drc_seed_12,window8.gds,15,13
drc_seed_12,window9.gds,19,10
drc_seed_13,window0.gds,21,8
drc_seed_13,window1.gds,21,6
drc_seed_13,window10.gds,5,11
drc_seed_13,window11.gds,8,12
drc_seed_13,window12.gds,6,8
drc_seed_13,window13.gds,19,9
drc_seed_13,window14.gds,20,9
drc_seed_13,window15.gds,7,11
drc_seed_13,window16.gds,17,8
drc_seed_13,window17.gds,18,10
drc_seed_13,window18.gds,5,10
drc_seed_13,window19.gds,20,7
drc_seed_13,window2.gds,19,6
drc_seed_13,window20.gds,8,10
drc_seed_13,window21.gds,20,11
drc_seed_13,window22.gds,18,7
drc_seed_13,window23.gds,11,11
drc_seed_13,window24.gds,11,14
drc_seed_13,window25.gds,20,8
drc_seed_13,window26.gds,10,13
drc_seed_13,window27.gds,4,8
drc_seed_13,window28.gds,18,5
drc_seed_13,window29.gds,9,13
drc_seed_13,window3.gds,17,13
drc_seed_13,window30.gds,6,14
drc_seed_13,window31.gds,9,14
drc_seed_13,window32.gds,15,12
drc_seed_13,window33.gds,7,13
drc_seed_13,window34.gds,13,10
drc_seed_13,window35.gds,11,7
drc_seed_13,window36.gds,17,12
drc_seed_13,window37.gds,10,5
drc_seed_13,window38.gds,14,8
drc_seed_13,window39.gds,16,9
drc_seed_13,window4.gds,18,6
drc_seed_13,window40.gds,8,6
drc_seed_13,window41.gds,21,9
drc_seed_13,window42.gds,21,5
drc_seed_13,window43.gds,14,13
drc_seed_13,window44.gds,10,11
drc_seed_13,window45.gds,9,7
drc_seed_13,window46.gds,19,8
drc_seed_13,window47.gds,17,7
drc_seed_13,window48.gds,19,13
drc_seed_13,window49.gds,17,2
drc_seed_13,window5.gds,18,8
drc_seed_13,window50.gds,5,5
drc_seed_13,window51.gds,16,7
drc_seed_13,window52.gds,13,9
drc_seed_13,window53.gds,12,6
drc_seed_13,window54.gds,16,11
drc_seed_13,window55.gds,12,5
drc_seed_13,window56.gds,12,8
drc_seed_13,window57.gds,2,10
drc_seed_13,window58.gds,15,9
drc_seed_13,window59.gds,7,14
drc_seed_13,window6.gds,4,10
drc_seed_13,window60.gds,15,10
drc_seed_13,window61.gds,13,5
drc_seed_13,window62.gds,11,8
drc_seed_13,window63.gds,13,13
drc_seed_13,window64.gds,22,9
drc_seed_13,window65.gds,16,4
drc_seed_13,window66.gds,9,10
drc_seed_13,window67.gds,4,6
drc_seed_13,window68.gds,9,8
drc_seed_13,window69.gds,6,15
drc_seed_13,window7.gds,5,8
drc_seed_13,window70.gds,13,4
drc_seed_13,window71.gds,9,4
drc_seed_13,window72.gds,12,2
drc_seed_13,window73.gds,2,2
drc_seed_13,window8.gds,11,3
drc_seed_13,window9.gds,21,7
drc_seed_14,window0.gds,21,6
drc_seed_14,window1.gds,19,6
drc_seed_14,window10.gds,19,7
drc_seed_14,window11.gds,21,7
drc_seed_14,window12.gds,5,11
drc_seed_14,window13.gds,6,8
drc_seed_14,window14.gds,16,13
drc_seed_14,window15.gds,17,8
drc_seed_14,window16.gds,6,11
drc_seed_14,window17.gds,6,7
drc_seed_14,window18.gds,5,14
drc_seed_14,window19.gds,5,10
drc_seed_14,window2.gds,17,13
drc_seed_14,window20.gds,5,9
drc_seed_14,window21.gds,6,13
drc_seed_14,window22.gds,12,13
drc_seed_14,window23.gds,20,8
drc_seed_14,window24.gds,10,13
drc_seed_14,window25.gds,4,14
drc_seed_14,window26.gds,6,9
drc_seed_14,window27.gds,6,10
drc_seed_14,window28.gds,15,12
drc_seed_14,window29.gds,3,10
drc_seed_14,window3.gds,18,13
drc_seed_14,window30.gds,4,13
drc_seed_14,window31.gds,17,4
drc_seed_14,window32.gds,13,12
drc_seed_14,window33.gds,10,12
drc_seed_14,window34.gds,9,6
drc_seed_14,window35.gds,10,5
drc_seed_14,window36.gds,14,8
drc_seed_14,window37.gds,16,9
drc_seed_14,window38.gds,16,12
drc_seed_14,window39.gds,10,7
drc_seed_14,window4.gds,5,12
drc_seed_14,window40.gds,12,7
drc_seed_14,window41.gds,21,9
drc_seed_14,window42.gds,9,7
drc_seed_14,window43.gds,11,12
drc_seed_14,window44.gds,11,6
drc_seed_14,window45.gds,12,12
drc_seed_14,window46.gds,8,7
drc_seed_14,window47.gds,12,6
drc_seed_14,window48.gds,14,12
drc_seed_14,window49.gds,5,6
drc_seed_14,window5.gds,8,11
drc_seed_14,window50.gds,15,11
drc_seed_14,window51.gds,21,11
drc_seed_14,window52.gds,11,15
drc_seed_14,window53.gds,2,10
drc_seed_14,window54.gds,7,14
drc_seed_14,window55.gds,8,8
drc_seed_14,window56.gds,8,14
drc_seed_14,window57.gds,12,15
drc_seed_14,window58.gds,13,13
drc_seed_14,window59.gds,12,4
drc_seed_14,window6.gds,18,9
drc_seed_14,window60.gds,22,9
drc_seed_14,window61.gds,18,4
drc_seed_14,window62.gds,17,1
drc_seed_14,window63.gds,4,2
drc_seed_14,window64.gds,4,4
drc_seed_14,window65.gds,20,13
drc_seed_14,window66.gds,15,4
drc_seed_14,window67.gds,12,2
drc_seed_14,window68.gds,9,9
drc_seed_14,window69.gds,3,5
drc_seed_14,window7.gds,17,9
drc_seed_14,window70.gds,3,8
drc_seed_14,window71.gds,6,0
drc_seed_14,window72.gds,2,14
drc_seed_14,window73.gds,20,14
drc_seed_14,window8.gds,11,2
drc_seed_14,window9.gds,5,8
drc_seed_15,window0.gds,21,6
drc_seed_15,window1.gds,17,13
drc_seed_15,window10.gds,19,10
drc_seed_15,window11.gds,21,7
drc_seed_15,window12.gds,8,12
drc_seed_15,window13.gds,5,13
drc_seed_15,window14.gds,16,13
drc_seed_15,window15.gds,9,11
drc_seed_15,window16.gds,19,11
drc_seed_15,window17.gds,17,8
drc_seed_15,window18.gds,6,11
drc_seed_15,window19.gds,6,7
drc_seed_15,window2.gds,18,6
drc_seed_15,window20.gds,8,13
drc_seed_15,window21.gds,5,10
drc_seed_15,window22.gds,9,12
drc_seed_15,window23.gds,20,7
drc_seed_15,window24.gds,5,9
drc_seed_15,window25.gds,20,11
drc_seed_15,window26.gds,18,12
drc_seed_15,window27.gds,12,14
drc_seed_15,window28.gds,11,11
drc_seed_15,window29.gds,11,14
drc_seed_15,window3.gds,5,12
drc_seed_15,window30.gds,20,8
drc_seed_15,window31.gds,17,10
drc_seed_15,window32.gds,9,14
drc_seed_15,window33.gds,15,12
drc_seed_15,window34.gds,7,13
drc_seed_15,window35.gds,7,10
drc_seed_15,window36.gds,5,2
drc_seed_15,window37.gds,10,6
drc_seed_15,window38.gds,9,6
drc_seed_15,window39.gds,10,5
drc_seed_15,window4.gds,6,12
drc_seed_15,window40.gds,14,8
drc_seed_15,window41.gds,21,5
drc_seed_15,window42.gds,13,7
drc_seed_15,window43.gds,12,9
drc_seed_15,window44.gds,19,8
drc_seed_15,window45.gds,5,1
drc_seed_15,window46.gds,19,13
drc_seed_15,window47.gds,10,14
drc_seed_15,window48.gds,14,9
drc_seed_15,window49.gds,12,5
drc_seed_15,window5.gds,17,9
drc_seed_15,window50.gds,5,6
drc_seed_15,window51.gds,17,3
drc_seed_15,window52.gds,11,15
drc_seed_15,window53.gds,15,8
drc_seed_15,window54.gds,10,4
drc_seed_15,window55.gds,22,6
drc_seed_15,window56.gds,20,5
drc_seed_15,window57.gds,22,7
drc_seed_15,window58.gds,8,14
drc_seed_15,window59.gds,13,15
drc_seed_15,window6.gds,18,8
drc_seed_15,window60.gds,9,10
drc_seed_15,window61.gds,18,4
drc_seed_15,window62.gds,11,9
drc_seed_15,window63.gds,6,15
drc_seed_15,window64.gds,5,15
drc_seed_15,window65.gds,18,2
drc_seed_15,window66.gds,4,15
drc_seed_15,window67.gds,0,10
drc_seed_15,window68.gds,16,3
drc_seed_15,window69.gds,14,2
drc_seed_15,window7.gds,12,10
drc_seed_15,window70.gds,14,4
drc_seed_15,window71.gds,20,2
drc_seed_15,window72.gds,20,3
drc_seed_15,window73.gds,22,0
drc_seed_15,window8.gds,5,8
drc_seed_15,window9.gds,15,13
