VERSION 5.8 ;
DESIGN pjc_estimator ;
COMPONENTS 1 ;
END DESIGN
