VERSION 5.8 ;
DESIGN sample ;
END DESIGN
