/* Floating-point analysis of a fit */

#include <math.h>
#include <string.h>

#include "stimulus.h"

double fit_error_db(const capture_t *capture, const double w[DPD_UNKNOWNS][2])
{
    static sample_t phi[DPD_SAMPLES][DPD_UNKNOWNS];
    double error = 0;
    double power = 0;

    basis_matrix(capture, phi);
    for (int n = 0; n < DPD_SAMPLES; n++) {
        sample_t t = target_at(capture, n);
        double re = t.i;
        double im = t.q;

        for (int u = 0; u < DPD_UNKNOWNS; u++) {
            re -= phi[n][u].i * w[u][0] - phi[n][u].q * w[u][1];
            im -= phi[n][u].i * w[u][1] + phi[n][u].q * w[u][0];
        }
        error += re * re + im * im;
        power += (double)t.i * t.i + (double)t.q * t.q;
    }
    return 10 * log10(error / power);
}

/* Find the eigenvalue range of the integer Gram matrix by Jacobi rotations on its real form [[Re, -Im], [Im, Re]] */
void gram_eigen_range(const capture_t *capture, double *smallest, double *largest)
{
    enum { N = 2 * DPD_UNKNOWNS };
    static double a[N][N];
    gram_sums_t sums;

    gram_direct(capture, &sums);
    for (int i = 0; i < DPD_UNKNOWNS; i++) {
        for (int j = 0; j < DPD_UNKNOWNS; j++) {
            double re, im;
            if (i <= j) {
                re = (double)sums.entry[i][j].re;
                im = (double)sums.entry[i][j].im;
            } else {
                re = (double)sums.entry[j][i].re;
                im = -(double)sums.entry[j][i].im;
            }
            a[i][j] = re;
            a[i + DPD_UNKNOWNS][j + DPD_UNKNOWNS] = re;
            a[i][j + DPD_UNKNOWNS] = -im;
            a[i + DPD_UNKNOWNS][j] = im;
        }
    }

    for (int sweep = 0; sweep < 100; sweep++) {
        double off = 0;
        double total = 0;
        for (int p = 0; p < N; p++) {
            for (int q = 0; q < N; q++) {
                total += a[p][q] * a[p][q];
                if (q > p)
                    off += a[p][q] * a[p][q];
            }
        }
        if (off <= 1e-28 * total)
            break;

        for (int p = 0; p < N; p++) {
            for (int q = p + 1; q < N; q++) {
                if (a[p][q] == 0)
                    continue;
                double theta = (a[q][q] - a[p][p]) / (2 * a[p][q]);
                double t = (theta >= 0 ? 1 : -1) / (fabs(theta) + sqrt(theta * theta + 1));
                double c = 1 / sqrt(t * t + 1);
                double s = t * c;
                for (int k = 0; k < N; k++) {
                    double akp = a[k][p];
                    double akq = a[k][q];
                    a[k][p] = c * akp - s * akq;
                    a[k][q] = s * akp + c * akq;
                }
                for (int k = 0; k < N; k++) {
                    double apk = a[p][k];
                    double aqk = a[q][k];
                    a[p][k] = c * apk - s * aqk;
                    a[q][k] = s * apk + c * aqk;
                }
            }
        }
    }

    *smallest = a[0][0];
    *largest = a[0][0];
    for (int k = 1; k < N; k++) {
        if (a[k][k] < *smallest)
            *smallest = a[k][k];
        if (a[k][k] > *largest)
            *largest = a[k][k];
    }
}
