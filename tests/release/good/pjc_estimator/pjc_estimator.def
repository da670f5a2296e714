VERSION 5.8 ;
DESIGN pjc_estimator ;
END DESIGN
